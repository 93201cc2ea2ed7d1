// Both bridges from one start of zeros, with the two clocks free
module bridge_miter_free (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [15:0] ring_address,
  input  logic [31:0] ring_write_data,
  input  logic        core_done,
  input  logic [1:0]  core_status,
  input  logic [31:0] core_read_data,
  input  logic        core_write_landed
);
  logic [87:0] original_out;
  logic [87:0] mutant_out;

  bridge_side_original original (.test_mode(1'b0), .clk, .ring_clk, .rst_n, .ring_rst_n, .ring_request, .ring_write,
    .ring_address, .ring_write_data, .core_done, .core_status, .core_read_data, .core_write_landed, .out(original_out));
  bridge_side_mutant mutant (.test_mode(1'b0), .clk, .ring_clk, .rst_n, .ring_rst_n, .ring_request, .ring_write,
    .ring_address, .ring_write_data, .core_done, .core_status, .core_read_data, .core_write_landed, .out(mutant_out));

  always_comb begin
    assert (original_out == mutant_out);
  end
endmodule
