// Both bridges from one start of zeros, with five or six clk edges between two ring_clk edges
module bridge_miter_ratio (
  (* gclk *) input logic global_clock,
  input  logic        pick,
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
  logic        clk;
  logic        ring_clk;
  logic [2:0]  core_edges;
  logic [87:0] original_out;
  logic [87:0] mutant_out;

  // A ring_clk period of 40 ns holds five or six clk edges of 7.5 ns at any phase. Each edge takes a step of
  // its own and the next step is low, so an edge of one clock may fall just before or just after one of
  // the other, and pick chooses whether the sixth edge comes.
  always_ff @(posedge global_clock) begin
    if (clk || ring_clk) begin
      clk <= 1'b0;
      ring_clk <= 1'b0;
    end else if (core_edges == 3'd6 || (core_edges == 3'd5 && pick)) begin
      ring_clk <= 1'b1;
      core_edges <= 3'd0;
    end else begin
      clk <= 1'b1;
      core_edges <= core_edges + 3'd1;
    end
  end

  bridge_side_original original (.test_mode(1'b0), .clk, .ring_clk, .rst_n, .ring_rst_n, .ring_request, .ring_write,
    .ring_address, .ring_write_data, .core_done, .core_status, .core_read_data, .core_write_landed, .out(original_out));
  bridge_side_mutant mutant (.test_mode(1'b0), .clk, .ring_clk, .rst_n, .ring_rst_n, .ring_request, .ring_write,
    .ring_address, .ring_write_data, .core_done, .core_status, .core_read_data, .core_write_landed, .out(mutant_out));

  always_comb begin
    assert (original_out == mutant_out);
  end
endmodule
