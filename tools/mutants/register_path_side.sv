// The ring node, bridge, register file, allocator and both generators as cfr connects them, behind the two
// reset synchronizers of cfr. Every other block is cut away and its outputs are free inputs. The SRAM pins count
// only while enabled, and the pulse and log read data are free inputs shared by both sides.

module register_path_side_original
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  input  logic        s_axis_tvalid,
  input  logic        peak,
  input  logic [15:0] exc_i,
  input  logic [15:0] exc_q,
  input  logic        bank_sel,
  input  logic [GENERATORS-1:0][63:0] pulse_read_data,
  input  logic        step_valid,
  input  logic [15:0] threshold_next,
  input  logic [11:0] gain_next,
  input  logic        pulses_valid,
  input  logic        commit_pending,
  input  logic        strobe_missed,
  input  logic        sweep_busy,
  input  logic        clear_busy,
  input  logic [31:0] p_in,
  input  logic [7:0]  measured_bin,
  input  logic [15:0] subframe_number,
  input  logic [31:0] peaks,
  input  logic [31:0] peaks_dropped,
  input  logic [31:0] p_lower,
  input  logic [31:0] p_upper,
  input  logic        log_write,
  input  logic [5:0]  log_address,
  input  logic [63:0] log_write_data,
  input  logic [63:0] log_ram_read_data,
  output logic [17:0] ring_out,
  output logic [196:0] registers,
  output logic [71:0] log_port,
  output logic [GENERATORS-1:0][135:0] pulse_port,
  output logic [3*GENERATORS-1:0] allocation
);
  logic core_rst_n;
  logic core_reset_pending_n;
  logic ring_rst_sync_n;
  logic ring_reset_pending_n;
  logic se;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .test_mode(1'b0),
    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));
  reset_sync u_ring_reset (.clk(ring_clk), .raw_rst_n(ring_rst_n), .test_mode(1'b0),
    .reset_pending_n(ring_reset_pending_n), .rst_sync_n(ring_rst_sync_n));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      se <= 1'b0;
    end else begin
      se <= s_axis_tvalid;
    end
  end

  // Ring node and bridge
  logic        ring_request;
  logic        ring_write;
  logic [15:0] ring_address;
  logic [31:0] ring_write_data;
  logic        ring_busy;
  logic        ring_done;
  logic [1:0]  ring_status;
  logic [31:0] ring_read_data;

  ring_node u_ring_node (.ring_clk, .ring_rst_n(ring_rst_sync_n), .ring_in_valid, .ring_in_sof, .ring_in_data,
    .ring_out_valid(ring_out[0]), .ring_out_sof(ring_out[1]), .ring_out_data(ring_out[17:2]),
    .request(ring_request), .request_write(ring_write), .request_address(ring_address),
    .request_write_data(ring_write_data), .bridge_busy(ring_busy), .response_valid(ring_done),
    .response_status(ring_status), .response_read_data(ring_read_data));

  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [1:0]  core_status;
  logic [31:0] core_read_data;
  logic        write_landed;

  ring_bridge u_ring_bridge (
    .test_mode(1'b0), .ring_clk, .ring_rst_n(ring_rst_sync_n), .ring_reset_pending_n, .ring_request, .ring_write,
    .ring_address, .ring_write_data, .ring_busy, .ring_done, .ring_status, .ring_read_data, .clk,
    .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n), .core_request, .core_write, .core_address,
    .core_write_data, .core_done, .core_status, .core_read_data, .core_write_landed(write_landed));

  // Register file
  logic [GENERATORS-1:0]       generator_idle;
  logic [GENERATORS-1:0]       generator_bank_held;
  logic [GENERATORS-1:0]       access_request;
  logic                        access_write;
  logic [5:0]                  access_address;
  logic [63:0]                 access_write_data;
  logic [63:0]                 access_write_mask;
  logic [GENERATORS-1:0]       access_granted;
  logic [GENERATORS-1:0]       access_done;
  logic [GENERATORS-1:0][63:0] access_read_data;
  logic                        log_ram_enable;
  logic                        log_ram_write_enable;
  logic [5:0]                  log_ram_address;
  logic [63:0]                 log_ram_write_data;

  cfr_regs u_regs (.clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n), .request(core_request),
    .request_write(core_write), .request_address(core_address), .request_write_data(core_write_data),
    .done(core_done), .status(core_status), .read_data(core_read_data),
    .enable(registers[0]), .loop_enable(registers[1]), .meter_enable(registers[2]), .commit(registers[3]),
    .strobe_missed_clear(registers[4]), .threshold(registers[20:5]), .gain(registers[32:21]),
    .t_min(registers[48:33]), .t_max(registers[64:49]), .g_min(registers[76:65]), .g_max(registers[88:77]),
    .t_step_max(registers[104:89]), .g_step(registers[116:105]), .ccdf_prob(registers[132:117]),
    .m_target(registers[140:133]), .aclr_limit(registers[172:141]), .jump_shift(registers[176:173]),
    .aclr_margin(registers[180:177]), .nco_freq(registers[196:181]),
    .step_valid, .threshold_next, .gain_next, .bank_sel, .pulses_valid, .commit_pending, .strobe_missed,
    .sweep_busy, .clear_busy, .p_in, .measured_bin, .subframe_number, .peaks, .peaks_dropped, .p_lower, .p_upper,
    .log_write, .log_address, .log_write_data, .log_ram_enable, .log_ram_write_enable, .log_ram_address,
    .log_ram_write_data, .log_ram_write_mask(), .log_ram_read_data,
    .generator_idle, .generator_bank_held, .access_request, .access_write, .access_address, .access_write_data,
    .access_write_mask, .access_granted, .access_done, .access_read_data, .write_landed);

  // The log mask is all ones, and the pins count only while the SRAM is enabled
  assign log_port[0] = log_ram_enable;
  assign log_port[7:1] = log_ram_enable ? {log_ram_write_enable, log_ram_address} : 7'd0;
  assign log_port[71:8] = log_ram_enable && log_ram_write_enable ? log_ram_write_data : 64'd0;

  // Allocator and generators
  logic [GENERATORS-1:0] start;
  logic [15:0]           start_exc_i;
  logic [15:0]           start_exc_q;
  logic                  start_bank;

  pulse_allocator u_allocator (.clk, .rst_n(core_rst_n), .se, .peak, .exc_i, .exc_q, .bank_sel,
    .generator_idle, .dropped_clear(1'b0), .start, .start_exc_i, .start_exc_q, .start_bank, .peaks(),
    .peaks_dropped(), .dropped_in_subframe());

  for (genvar g = 0; g < GENERATORS; g++) begin : u_gen
    logic        ram_enable;
    logic        ram_write_enable;
    logic [5:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_write_mask;

    pulse_generator u_generator (.clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n),
      .scan_en(1'b0), .se, .start(start[g]), .exc_i(start_exc_i), .exc_q(start_exc_q), .bank_sel(start_bank),
      .idle(generator_idle[g]), .bank_held(generator_bank_held[g]), .contrib_i(), .contrib_q(),
      .ram_enable, .ram_write_enable, .ram_address, .ram_write_data, .ram_write_mask,
      .ram_read_data(pulse_read_data[g]), .access_request(access_request[g]), .access_write, .access_address,
      .access_write_data, .access_write_mask, .access_granted(access_granted[g]), .access_done(access_done[g]),
      .access_read_data(access_read_data[g]));

    assign pulse_port[g][0] = ram_enable;
    assign pulse_port[g][7:1] = ram_enable ? {ram_write_enable, ram_address} : 7'd0;
    assign pulse_port[g][135:8] = ram_enable && ram_write_enable ? {ram_write_mask, ram_write_data} : 128'd0;
    assign allocation[3*g +: 3] = {start[g], generator_bank_held[g], generator_idle[g]};
  end
endmodule

module register_path_side_mutant
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  input  logic        s_axis_tvalid,
  input  logic        peak,
  input  logic [15:0] exc_i,
  input  logic [15:0] exc_q,
  input  logic        bank_sel,
  input  logic [GENERATORS-1:0][63:0] pulse_read_data,
  input  logic        step_valid,
  input  logic [15:0] threshold_next,
  input  logic [11:0] gain_next,
  input  logic        pulses_valid,
  input  logic        commit_pending,
  input  logic        strobe_missed,
  input  logic        sweep_busy,
  input  logic        clear_busy,
  input  logic [31:0] p_in,
  input  logic [7:0]  measured_bin,
  input  logic [15:0] subframe_number,
  input  logic [31:0] peaks,
  input  logic [31:0] peaks_dropped,
  input  logic [31:0] p_lower,
  input  logic [31:0] p_upper,
  input  logic        log_write,
  input  logic [5:0]  log_address,
  input  logic [63:0] log_write_data,
  input  logic [63:0] log_ram_read_data,
  output logic [17:0] ring_out,
  output logic [196:0] registers,
  output logic [71:0] log_port,
  output logic [GENERATORS-1:0][135:0] pulse_port,
  output logic [3*GENERATORS-1:0] allocation
);
  logic core_rst_n;
  logic core_reset_pending_n;
  logic ring_rst_sync_n;
  logic ring_reset_pending_n;
  logic se;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .test_mode(1'b0),
    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));
  reset_sync u_ring_reset (.clk(ring_clk), .raw_rst_n(ring_rst_n), .test_mode(1'b0),
    .reset_pending_n(ring_reset_pending_n), .rst_sync_n(ring_rst_sync_n));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      se <= 1'b0;
    end else begin
      se <= s_axis_tvalid;
    end
  end

  // Ring node and bridge
  logic        ring_request;
  logic        ring_write;
  logic [15:0] ring_address;
  logic [31:0] ring_write_data;
  logic        ring_busy;
  logic        ring_done;
  logic [1:0]  ring_status;
  logic [31:0] ring_read_data;

  ring_node u_ring_node (.ring_clk, .ring_rst_n(ring_rst_sync_n), .ring_in_valid, .ring_in_sof, .ring_in_data,
    .ring_out_valid(ring_out[0]), .ring_out_sof(ring_out[1]), .ring_out_data(ring_out[17:2]),
    .request(ring_request), .request_write(ring_write), .request_address(ring_address),
    .request_write_data(ring_write_data), .bridge_busy(ring_busy), .response_valid(ring_done),
    .response_status(ring_status), .response_read_data(ring_read_data));

  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [1:0]  core_status;
  logic [31:0] core_read_data;
  logic        write_landed;

  ring_bridge_mutant u_ring_bridge (
    .test_mode(1'b0), .ring_clk, .ring_rst_n(ring_rst_sync_n), .ring_reset_pending_n, .ring_request, .ring_write,
    .ring_address, .ring_write_data, .ring_busy, .ring_done, .ring_status, .ring_read_data, .clk,
    .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n), .core_request, .core_write, .core_address,
    .core_write_data, .core_done, .core_status, .core_read_data, .core_write_landed(write_landed));

  // Register file
  logic [GENERATORS-1:0]       generator_idle;
  logic [GENERATORS-1:0]       generator_bank_held;
  logic [GENERATORS-1:0]       access_request;
  logic                        access_write;
  logic [5:0]                  access_address;
  logic [63:0]                 access_write_data;
  logic [63:0]                 access_write_mask;
  logic [GENERATORS-1:0]       access_granted;
  logic [GENERATORS-1:0]       access_done;
  logic [GENERATORS-1:0][63:0] access_read_data;
  logic                        log_ram_enable;
  logic                        log_ram_write_enable;
  logic [5:0]                  log_ram_address;
  logic [63:0]                 log_ram_write_data;

  cfr_regs u_regs (.clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n), .request(core_request),
    .request_write(core_write), .request_address(core_address), .request_write_data(core_write_data),
    .done(core_done), .status(core_status), .read_data(core_read_data),
    .enable(registers[0]), .loop_enable(registers[1]), .meter_enable(registers[2]), .commit(registers[3]),
    .strobe_missed_clear(registers[4]), .threshold(registers[20:5]), .gain(registers[32:21]),
    .t_min(registers[48:33]), .t_max(registers[64:49]), .g_min(registers[76:65]), .g_max(registers[88:77]),
    .t_step_max(registers[104:89]), .g_step(registers[116:105]), .ccdf_prob(registers[132:117]),
    .m_target(registers[140:133]), .aclr_limit(registers[172:141]), .jump_shift(registers[176:173]),
    .aclr_margin(registers[180:177]), .nco_freq(registers[196:181]),
    .step_valid, .threshold_next, .gain_next, .bank_sel, .pulses_valid, .commit_pending, .strobe_missed,
    .sweep_busy, .clear_busy, .p_in, .measured_bin, .subframe_number, .peaks, .peaks_dropped, .p_lower, .p_upper,
    .log_write, .log_address, .log_write_data, .log_ram_enable, .log_ram_write_enable, .log_ram_address,
    .log_ram_write_data, .log_ram_write_mask(), .log_ram_read_data,
    .generator_idle, .generator_bank_held, .access_request, .access_write, .access_address, .access_write_data,
    .access_write_mask, .access_granted, .access_done, .access_read_data, .write_landed);

  // The log mask is all ones, and the pins count only while the SRAM is enabled
  assign log_port[0] = log_ram_enable;
  assign log_port[7:1] = log_ram_enable ? {log_ram_write_enable, log_ram_address} : 7'd0;
  assign log_port[71:8] = log_ram_enable && log_ram_write_enable ? log_ram_write_data : 64'd0;

  // Allocator and generators
  logic [GENERATORS-1:0] start;
  logic [15:0]           start_exc_i;
  logic [15:0]           start_exc_q;
  logic                  start_bank;

  pulse_allocator u_allocator (.clk, .rst_n(core_rst_n), .se, .peak, .exc_i, .exc_q, .bank_sel,
    .generator_idle, .dropped_clear(1'b0), .start, .start_exc_i, .start_exc_q, .start_bank, .peaks(),
    .peaks_dropped(), .dropped_in_subframe());

  for (genvar g = 0; g < GENERATORS; g++) begin : u_gen
    logic        ram_enable;
    logic        ram_write_enable;
    logic [5:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_write_mask;

    pulse_generator u_generator (.clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n),
      .scan_en(1'b0), .se, .start(start[g]), .exc_i(start_exc_i), .exc_q(start_exc_q), .bank_sel(start_bank),
      .idle(generator_idle[g]), .bank_held(generator_bank_held[g]), .contrib_i(), .contrib_q(),
      .ram_enable, .ram_write_enable, .ram_address, .ram_write_data, .ram_write_mask,
      .ram_read_data(pulse_read_data[g]), .access_request(access_request[g]), .access_write, .access_address,
      .access_write_data, .access_write_mask, .access_granted(access_granted[g]), .access_done(access_done[g]),
      .access_read_data(access_read_data[g]));

    assign pulse_port[g][0] = ram_enable;
    assign pulse_port[g][7:1] = ram_enable ? {ram_write_enable, ram_address} : 7'd0;
    assign pulse_port[g][135:8] = ram_enable && ram_write_enable ? {ram_write_mask, ram_write_data} : 128'd0;
    assign allocation[3*g +: 3] = {start[g], generator_bank_held[g], generator_idle[g]};
  end
endmodule
