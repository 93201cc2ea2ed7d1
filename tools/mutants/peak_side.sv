// The peak detector behind the core reset synchronizer and the input register of cfr, as written there. The
// wildcard ties the final revision's scan_en low and leaves the base's module as it is. The input power counts
// only out of reset, since every reader of it shares the core reset and the loop takes it at an accepted strobe.

module peak_side_original (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        s_axis_tvalid,
  input  logic [31:0] x,
  input  logic [15:0] threshold,
  input  logic [11:0] gain,
  input  logic        detect_enable,
  input  logic        power_clear,
  output logic [64:0] out
);
  logic core_rst_n;
  logic core_reset_pending_n;
  logic se;
  logic scan_en;
  logic [31:0] power_total;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .test_mode(test_mode),
    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));

  assign scan_en = 1'b0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      se <= 1'b0;
    end else begin
      se <= s_axis_tvalid;
    end
  end

  peak_detector u_peak_detector (.*, .clk(clk), .rst_n(core_rst_n), .se(se), .x_i(x[15:0]), .x_q(x[31:16]),
    .threshold(threshold), .gain(gain), .detect_enable(detect_enable), .peak(out[0]), .exc_i(out[16:1]),
    .exc_q(out[32:17]), .power_clear(power_clear), .power_total(power_total));

  assign out[64:33] = core_rst_n ? power_total : 32'd0;
endmodule

module peak_side_mutant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        s_axis_tvalid,
  input  logic [31:0] x,
  input  logic [15:0] threshold,
  input  logic [11:0] gain,
  input  logic        detect_enable,
  input  logic        power_clear,
  output logic [64:0] out
);
  logic core_rst_n;
  logic core_reset_pending_n;
  logic se;
  logic scan_en;
  logic [31:0] power_total;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .test_mode(test_mode),
    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));

  assign scan_en = 1'b0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      se <= 1'b0;
    end else begin
      se <= s_axis_tvalid;
    end
  end

  peak_detector_mutant u_peak_detector (.*, .clk(clk), .rst_n(core_rst_n), .se(se), .x_i(x[15:0]), .x_q(x[31:16]),
    .threshold(threshold), .gain(gain), .detect_enable(detect_enable), .peak(out[0]), .exc_i(out[16:1]),
    .exc_q(out[32:17]), .power_clear(power_clear), .power_total(power_total));

  assign out[64:33] = core_rst_n ? power_total : 32'd0;
endmodule
