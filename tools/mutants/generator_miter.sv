// Both second generators from one start of zeros. The contributions are not compared themselves. Instead the
// inputs of the product and contribution registers are compared wherever their gated clocks load them, which
// leaves the multipliers out of the proof, and the rest of the outputs in every step.
module generator_miter #(
  parameter bit FREE_START = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic        peak,
  input  logic [15:0] exc_i,
  input  logic [15:0] exc_q,
  input  logic        bank_sel,
  input  logic        first_idle,
  input  logic        free_start,
  input  logic        dropped_clear,
  input  logic [63:0] ram_read_data,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [63:0] access_write_data,
  input  logic [63:0] access_write_mask
);
  logic [241:0] original_out;
  logic [241:0] mutant_out;

  generator_side_original #(.FREE_START(FREE_START)) original (
    .clk, .rst_n, .test_mode(1'b0), .scan_en(1'b0), .s_axis_tvalid, .peak, .exc_i, .exc_q, .bank_sel,
    .first_idle, .free_start, .dropped_clear, .ram_read_data, .access_request, .access_write, .access_address,
    .access_write_data, .access_write_mask, .out(original_out));
  generator_side_mutant #(.FREE_START(FREE_START)) mutant (
    .clk, .rst_n, .test_mode(1'b0), .scan_en(1'b0), .s_axis_tvalid, .peak, .exc_i, .exc_q, .bank_sel,
    .first_idle, .free_start, .dropped_clear, .ram_read_data, .access_request, .access_write, .access_address,
    .access_write_data, .access_write_mask, .out(mutant_out));

  logic original_product_load;
  logic mutant_product_load;

  assign original_product_load = original.u_generator.datapath_enable && original.u_generator.tap_take;
  assign mutant_product_load = mutant.u_generator.datapath_enable && mutant.u_generator.tap_take;

  always_comb begin
    assert (original_out[241:37] == mutant_out[241:37] && original_out[0] == mutant_out[0]);
    assert (original.u_generator.datapath_enable == mutant.u_generator.datapath_enable);
    assert (original.u_generator.se == mutant.u_generator.se && original.u_generator.rst_n == mutant.u_generator.rst_n);
    assert (original_product_load == mutant_product_load);
    assert (original.u_generator.product_valid == mutant.u_generator.product_valid);
    assert (original.u_generator.excess_i11 == mutant.u_generator.excess_i11);
    assert (original.u_generator.excess_q11 == mutant.u_generator.excess_q11);
    assert (!original_product_load || original.u_generator.tap_i == mutant.u_generator.tap_i);
    assert (!original_product_load || original.u_generator.tap_q == mutant.u_generator.tap_q);
  end
endmodule
