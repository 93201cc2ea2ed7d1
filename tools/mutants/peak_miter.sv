// Both peak detectors from one start of zeros
module peak_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic [31:0] x,
  input  logic [15:0] threshold,
  input  logic [11:0] gain,
  input  logic        detect_enable,
  input  logic        power_clear
);
  logic [64:0] original_out;
  logic [64:0] mutant_out;

  peak_side_original original (.clk, .rst_n, .test_mode(1'b0), .s_axis_tvalid, .x, .threshold, .gain,
    .detect_enable, .power_clear, .out(original_out));
  peak_side_mutant mutant (.clk, .rst_n, .test_mode(1'b0), .s_axis_tvalid, .x, .threshold, .gain,
    .detect_enable, .power_clear, .out(mutant_out));

  always_comb begin
    assert (original_out == mutant_out);
  end
endmodule
