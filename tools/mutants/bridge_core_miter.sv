// Both bridges between one ring node and one register file, which the original's bridge drives, from one start
// of zeros. The clocks and resets are those of the register path's miter. Each output of the mutant's bridge is
// compared with the original's in every cycle in which the ring node or the register file reads it, and the core
// request in every cycle. The register file gives the timing of each answer, and its status and read data are
// free inputs that both bridges take. RESPONSE_DATA and REQUEST_WORDS switch the data comparisons on, and
// WORDS_ALWAYS compares the request words in every cycle.
module bridge_core_miter
  import cfr_pkg::*;
#(
  parameter bit RESPONSE_DATA = 1'b1,
  parameter bit REQUEST_WORDS = 1'b1,
  parameter bit WORDS_ALWAYS = 1'b0
) (
  (* gclk *) input logic global_clock,
  input  logic        pick,
  input  logic        core_reset_toggle,
  input  logic        ring_reset_toggle,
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
  input  logic        log_request,
  input  logic [5:0]  log_address,
  input  logic [63:0] log_write_data,
  input  logic [63:0] log_ram_read_data,
  input  logic [1:0]  core_status,
  input  logic [31:0] core_read_data
);
  logic        clk;
  logic        ring_clk;
  logic [2:0]  core_edges;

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

  logic       rst_n;
  logic       ring_rst_n;
  logic [2:0] core_low_edges;
  logic [2:0] ring_low_edges;

  always_ff @(posedge global_clock) begin
    if (rst_n) begin
      core_low_edges <= 3'd0;
    end else if (clk && core_low_edges != 3'd5) begin
      core_low_edges <= core_low_edges + 3'd1;
    end
    if (ring_rst_n) begin
      ring_low_edges <= 3'd0;
    end else if (ring_clk && ring_low_edges != 3'd5) begin
      ring_low_edges <= ring_low_edges + 3'd1;
    end

    if (core_reset_toggle && (rst_n || core_low_edges == 3'd5)) begin
      rst_n <= !rst_n;
    end
    if (ring_reset_toggle && (ring_rst_n || ring_low_edges == 3'd5)) begin
      ring_rst_n <= !ring_rst_n;
    end
  end

  logic log_write;
  logic log_write_last;

  always_ff @(posedge clk) begin
    log_write_last <= log_write;
  end

  assign log_write = log_request && !log_write_last;

  // Resets and input register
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

  // Register file side, shared
  logic                        core_done;
  logic                        write_landed;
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

  logic        original_request;
  logic        original_write;
  logic [15:0] original_address;
  logic [31:0] original_write_data;

  cfr_regs u_regs (.clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n), .request(original_request),
    .request_write(original_write), .request_address(original_address), .request_write_data(original_write_data),
    .done(core_done), .status(), .read_data(),
    .enable(), .loop_enable(), .meter_enable(), .commit(), .strobe_missed_clear(), .threshold(), .gain(),
    .t_min(), .t_max(), .g_min(), .g_max(), .t_step_max(), .g_step(), .ccdf_prob(), .m_target(), .aclr_limit(),
    .jump_shift(), .aclr_margin(), .nco_freq(),
    .step_valid, .threshold_next, .gain_next, .bank_sel, .pulses_valid, .commit_pending, .strobe_missed,
    .sweep_busy, .clear_busy, .p_in, .measured_bin, .subframe_number, .peaks, .peaks_dropped, .p_lower, .p_upper,
    .log_write, .log_address, .log_write_data, .log_ram_enable(), .log_ram_write_enable(), .log_ram_address(),
    .log_ram_write_data(), .log_ram_write_mask(), .log_ram_read_data,
    .generator_idle, .generator_bank_held, .access_request, .access_write, .access_address, .access_write_data,
    .access_write_mask, .access_granted, .access_done, .access_read_data, .write_landed);

  logic [GENERATORS-1:0] start;
  logic [15:0]           start_exc_i;
  logic [15:0]           start_exc_q;
  logic                  start_bank;

  pulse_allocator u_allocator (.clk, .rst_n(core_rst_n), .se, .peak, .exc_i, .exc_q, .bank_sel,
    .generator_idle, .dropped_clear(1'b0), .start, .start_exc_i, .start_exc_q, .start_bank, .peaks(),
    .peaks_dropped(), .dropped_in_subframe());

  for (genvar g = 0; g < GENERATORS; g++) begin : u_gen
    pulse_generator u_generator (.clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n),
      .scan_en(1'b0), .se, .start(start[g]), .exc_i(start_exc_i), .exc_q(start_exc_q), .bank_sel(start_bank),
      .idle(generator_idle[g]), .bank_held(generator_bank_held[g]), .contrib_i(), .contrib_q(),
      .ram_enable(), .ram_write_enable(), .ram_address(), .ram_write_data(), .ram_write_mask(),
      .ram_read_data(pulse_read_data[g]), .access_request(access_request[g]), .access_write, .access_address,
      .access_write_data, .access_write_mask, .access_granted(access_granted[g]), .access_done(access_done[g]),
      .access_read_data(access_read_data[g]));
  end

  // Ring node, shared
  logic        ring_request;
  logic        ring_write;
  logic [15:0] ring_address;
  logic [31:0] ring_write_data;
  logic        original_ring_busy;
  logic        original_ring_done;
  logic [1:0]  original_ring_status;
  logic [31:0] original_ring_read_data;

  ring_node u_ring_node (.ring_clk, .ring_rst_n(ring_rst_sync_n), .ring_in_valid, .ring_in_sof, .ring_in_data,
    .ring_out_valid(), .ring_out_sof(), .ring_out_data(), .request(ring_request), .request_write(ring_write),
    .request_address(ring_address), .request_write_data(ring_write_data), .bridge_busy(original_ring_busy),
    .response_valid(original_ring_done), .response_status(original_ring_status),
    .response_read_data(original_ring_read_data));

  // Bridges
  ring_bridge original_bridge (.test_mode(1'b0), .ring_clk, .ring_rst_n(ring_rst_sync_n), .ring_reset_pending_n,
    .ring_request, .ring_write, .ring_address, .ring_write_data, .ring_busy(original_ring_busy),
    .ring_done(original_ring_done), .ring_status(original_ring_status), .ring_read_data(original_ring_read_data),
    .clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n), .core_request(original_request),
    .core_write(original_write), .core_address(original_address), .core_write_data(original_write_data),
    .core_done, .core_status, .core_read_data, .core_write_landed(write_landed));

  logic        mutant_ring_busy;
  logic        mutant_ring_done;
  logic [1:0]  mutant_ring_status;
  logic [31:0] mutant_ring_read_data;
  logic        mutant_request;
  logic        mutant_write;
  logic [15:0] mutant_address;
  logic [31:0] mutant_write_data;

  ring_bridge_mutant mutant_bridge (.test_mode(1'b0), .ring_clk, .ring_rst_n(ring_rst_sync_n),
    .ring_reset_pending_n, .ring_request, .ring_write, .ring_address, .ring_write_data,
    .ring_busy(mutant_ring_busy), .ring_done(mutant_ring_done), .ring_status(mutant_ring_status),
    .ring_read_data(mutant_ring_read_data), .clk, .rst_n(core_rst_n), .reset_pending_n(core_reset_pending_n),
    .core_request(mutant_request), .core_write(mutant_write), .core_address(mutant_address),
    .core_write_data(mutant_write_data), .core_done, .core_status, .core_read_data,
    .core_write_landed(write_landed));

  // The ring node reads the bridge's busy flag only with a whole frame for this node at its decision stage, and
  // the response only while a launched frame's words wait for it in stages 5 to 11.
  logic busy_read;
  logic response_read;

  assign busy_read = u_ring_node.for_this_node && u_ring_node.frame_whole && u_ring_node.op_known;

  always_comb begin
    response_read = 1'b0;
    for (int k = 5; k < 12; k++) begin
      response_read = response_read || (u_ring_node.stage_tag[k] != 2'd0);
    end
  end

  // The register file reads the request words in the request cycle, in its register phase, while a pulse-table
  // access or a log read is pending, and when it captures the log word.
  logic words_read;

  assign words_read = WORDS_ALWAYS || original_request || u_regs.register_phase || (|u_regs.pulse_pending)
    || u_regs.log_pending || u_regs.log_captured;

  always_comb begin
    assert (!busy_read || original_ring_busy == mutant_ring_busy);
    assert (!response_read || original_ring_done == mutant_ring_done);
    assert (!RESPONSE_DATA || !response_read || !original_ring_done
      || {original_ring_status, original_ring_read_data} == {mutant_ring_status, mutant_ring_read_data});
    assert (original_request == mutant_request);
    assert (!REQUEST_WORDS || !words_read || {original_write, original_address, original_write_data}
      == {mutant_write, mutant_address, mutant_write_data});
  end
endmodule
