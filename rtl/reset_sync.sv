// Reset synchronizer that samples the raw reset, so that assertion and release
// are both synchronous. reset_pending_n falls one cycle ahead of rst_sync_n,
// which lets SRAM enables and ring payload loads stop before registers clear.
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic reset_pending_n,
  output logic rst_sync_n
);

  logic stage0;
  logic stage1;
  logic stage2;

  // No clear on these flops, so that assertion is sampled too
  always_ff @(posedge clk) begin
    stage0 <= raw_rst_n;
    stage1 <= stage0;
    stage2 <= stage1;
  end

  // Tester bypass
  assign reset_pending_n = test_mode ? raw_rst_n : stage1;
  assign rst_sync_n = test_mode ? raw_rst_n : stage2;

endmodule
