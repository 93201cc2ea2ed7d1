// The ring bridge as cfr connects it, behind the two reset synchronizers of cfr

module bridge_side_original (
  input  logic        test_mode,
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
  input  logic        core_write_landed,
  output logic [87:0] out
);
  logic core_rst_n;
  logic core_reset_pending_n;
  logic ring_rst_sync_n;
  logic ring_reset_pending_n;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .test_mode(test_mode),
    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));
  reset_sync u_ring_reset (.clk(ring_clk), .raw_rst_n(ring_rst_n), .test_mode(test_mode),
    .reset_pending_n(ring_reset_pending_n), .rst_sync_n(ring_rst_sync_n));

  ring_bridge u_ring_bridge (
    .test_mode, .ring_clk, .ring_rst_n(ring_rst_sync_n), .ring_reset_pending_n, .ring_request, .ring_write,
    .ring_address, .ring_write_data, .ring_busy(out[0]), .ring_done(out[1]), .ring_status(out[3:2]),
    .ring_read_data(out[35:4]), .clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n),
    .core_request(out[36]), .core_write(out[37]), .core_address(out[53:38]), .core_write_data(out[85:54]),
    .core_done, .core_status, .core_read_data, .core_write_landed
  );

  assign out[86] = core_rst_n;
  assign out[87] = ring_rst_sync_n;
endmodule

module bridge_side_mutant (
  input  logic        test_mode,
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
  input  logic        core_write_landed,
  output logic [87:0] out
);
  logic core_rst_n;
  logic core_reset_pending_n;
  logic ring_rst_sync_n;
  logic ring_reset_pending_n;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .test_mode(test_mode),
    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));
  reset_sync u_ring_reset (.clk(ring_clk), .raw_rst_n(ring_rst_n), .test_mode(test_mode),
    .reset_pending_n(ring_reset_pending_n), .rst_sync_n(ring_rst_sync_n));

  ring_bridge_mutant u_ring_bridge (
    .test_mode, .ring_clk, .ring_rst_n(ring_rst_sync_n), .ring_reset_pending_n, .ring_request, .ring_write,
    .ring_address, .ring_write_data, .ring_busy(out[0]), .ring_done(out[1]), .ring_status(out[3:2]),
    .ring_read_data(out[35:4]), .clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n),
    .core_request(out[36]), .core_write(out[37]), .core_address(out[53:38]), .core_write_data(out[85:54]),
    .core_done, .core_status, .core_read_data, .core_write_landed
  );

  assign out[86] = core_rst_n;
  assign out[87] = ring_rst_sync_n;
endmodule
