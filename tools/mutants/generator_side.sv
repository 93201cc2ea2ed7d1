// The second pulse generator as cfr connects it, behind the core reset synchronizer, the input register and
// the allocator. The first generator's idle flag, the pulse table's read data and the ring access are free.
// FREE_START takes the start from a free input instead of the allocator.

module generator_side_original
  import cfr_pkg::*;
#(
  parameter bit FREE_START = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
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
  input  logic [63:0] access_write_mask,
  output logic [241:0] out
);
  logic core_rst_n;
  logic core_reset_pending_n;
  logic se;
  logic [GENERATORS-1:0] start;
  logic [15:0] start_exc_i;
  logic [15:0] start_exc_q;
  logic start_bank;
  logic idle;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .test_mode(test_mode),
    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      se <= 1'b0;
    end else begin
      se <= s_axis_tvalid;
    end
  end

  pulse_allocator u_allocator (.clk(clk), .rst_n(core_rst_n), .se(se), .scan_en(scan_en), .peak(peak),
    .exc_i(exc_i), .exc_q(exc_q), .bank_sel(bank_sel), .generator_idle({idle, first_idle}),
    .dropped_clear(dropped_clear), .start(start), .start_exc_i(start_exc_i), .start_exc_q(start_exc_q),
    .start_bank(start_bank), .peaks(), .peaks_dropped(), .dropped_in_subframe());

  pulse_generator u_generator (.clk(clk), .rst_n(core_rst_n),
    .reset_pending_n(core_reset_pending_n), .scan_en(scan_en), .se(se), .start(FREE_START ? free_start : start[1]),
    .exc_i(start_exc_i), .exc_q(start_exc_q), .bank_sel(start_bank), .idle(idle), .bank_held(out[0]),
    .contrib_i(out[18:1]), .contrib_q(out[36:19]), .ram_enable(out[37]), .ram_write_enable(out[38]),
    .ram_address(out[44:39]), .ram_write_data(out[108:45]), .ram_write_mask(out[172:109]),
    .ram_read_data(ram_read_data), .access_request(access_request), .access_write(access_write),
    .access_address(access_address), .access_write_data(access_write_data), .access_write_mask(access_write_mask),
    .access_granted(out[173]), .access_done(out[174]), .access_read_data(out[238:175]));

  assign out[239] = idle;
  assign out[241:240] = start;
endmodule

module generator_side_mutant
  import cfr_pkg::*;
#(
  parameter bit FREE_START = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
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
  input  logic [63:0] access_write_mask,
  output logic [241:0] out
);
  logic core_rst_n;
  logic core_reset_pending_n;
  logic se;
  logic [GENERATORS-1:0] start;
  logic [15:0] start_exc_i;
  logic [15:0] start_exc_q;
  logic start_bank;
  logic idle;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .test_mode(test_mode),
    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      se <= 1'b0;
    end else begin
      se <= s_axis_tvalid;
    end
  end

  pulse_allocator u_allocator (.clk(clk), .rst_n(core_rst_n), .se(se), .scan_en(scan_en), .peak(peak),
    .exc_i(exc_i), .exc_q(exc_q), .bank_sel(bank_sel), .generator_idle({idle, first_idle}),
    .dropped_clear(dropped_clear), .start(start), .start_exc_i(start_exc_i), .start_exc_q(start_exc_q),
    .start_bank(start_bank), .peaks(), .peaks_dropped(), .dropped_in_subframe());

  pulse_generator_mutant #(.ODD_LOAD_ALWAYS(1'b1)) u_generator (.clk(clk), .rst_n(core_rst_n),
    .reset_pending_n(core_reset_pending_n), .scan_en(scan_en), .se(se), .start(FREE_START ? free_start : start[1]),
    .exc_i(start_exc_i), .exc_q(start_exc_q), .bank_sel(start_bank), .idle(idle), .bank_held(out[0]),
    .contrib_i(out[18:1]), .contrib_q(out[36:19]), .ram_enable(out[37]), .ram_write_enable(out[38]),
    .ram_address(out[44:39]), .ram_write_data(out[108:45]), .ram_write_mask(out[172:109]),
    .ram_read_data(ram_read_data), .access_request(access_request), .access_write(access_write),
    .access_address(access_address), .access_write_data(access_write_data), .access_write_mask(access_write_mask),
    .access_granted(out[173]), .access_done(out[174]), .access_read_data(out[238:175]));

  assign out[239] = idle;
  assign out[241:240] = start;
endmodule
