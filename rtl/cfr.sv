// Crest-factor reduction block. Samples pass the input register, the delay
// line and the cancellation sum, where the scaled pulses of the generators are
// subtracted, then the clipper slot and the output register. The loop
// controller steps threshold and gain once per subframe from the output CCDF
// and the adjacent-channel power, and the ring reaches the registers, pulse
// tables and log through a bridge into the core clock.
module cfr
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  input  logic        sf_strobe,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,

  input  logic        obs_in_valid,
  input  logic [71:0] obs_in_data,
  output logic        obs_out_valid,
  output logic [71:0] obs_out_data,

  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Samples after a reset before y[0] is loaded into the output register. We
  // hold the output invalid until then, so that no stale delay-line word leaves.
  localparam int WARMUP = SAMPLE_DELAY - 2;

  // Resets
  logic core_rst_n;
  logic core_reset_pending_n;
  logic ring_rst_sync_n;
  logic ring_reset_pending_n;

  // Sample path
  logic        se;
  logic [31:0] x;
  logic        peak;
  logic [15:0] peak_exc_i;
  logic [15:0] peak_exc_q;
  logic [GENERATORS-1:0] start;
  logic [15:0] start_exc_i;
  logic [15:0] start_exc_q;
  logic        start_bank;
  logic [GENERATORS-1:0] generator_idle;
  logic [GENERATORS-1:0] generator_bank_held;
  logic [GENERATORS-1:0][17:0] contrib_i;
  logic [GENERATORS-1:0][17:0] contrib_q;
  logic [31:0] x_delayed;
  logic [31:0] y_cancelled;
  logic [31:0] y;
  logic [5:0]  warmup;
  logic        output_open;
  logic        se_y;

  // Delay SRAM
  logic        delay_a_enable;
  logic [7:0]  delay_a_address;
  logic [31:0] delay_a_write_data;
  logic        delay_b_enable;
  logic [7:0]  delay_b_address;
  logic [31:0] delay_b_read_data;

  // Counters and power
  logic [31:0] power_total;
  logic        power_clear;
  logic [31:0] peaks;
  logic [31:0] peaks_dropped;
  logic [7:0]  dropped_in_subframe;
  logic        dropped_clear;

  // Histogram
  logic        hist0_a_enable;
  logic [7:0]  hist0_a_address;
  logic [31:0] hist0_a_read_data;
  logic        hist0_b_enable;
  logic [7:0]  hist0_b_address;
  logic [31:0] hist0_b_write_data;
  logic        hist1_a_enable;
  logic [7:0]  hist1_a_address;
  logic [31:0] hist1_a_read_data;
  logic        hist1_b_enable;
  logic [7:0]  hist1_b_address;
  logic [31:0] hist1_b_write_data;
  logic        sweep_read;
  logic [7:0]  sweep_address;
  logic        sweep_clear;
  logic [31:0] sweep_data;
  logic        drain_busy;
  logic        clear_busy;

  // Meter
  logic [31:0] p_lower;
  logic [31:0] p_upper;
  logic        lower_valid;
  logic        upper_valid;
  logic        lower_stored;
  logic        upper_stored;

  // Loop controller
  logic        strobe_accepted;
  logic        step_valid;
  logic [15:0] threshold_next;
  logic [11:0] gain_next;
  logic        bank_sel;
  logic        pulses_valid;
  logic        commit_pending;
  logic        strobe_missed;
  logic        sweep_busy;
  logic [31:0] p_in;
  logic [7:0]  measured_bin;
  logic [15:0] subframe_number;
  logic        log_write;
  logic [5:0]  log_address;
  logic [63:0] log_write_data;

  // Registers
  logic        enable;
  logic        loop_enable;
  logic        meter_enable;
  logic        commit;
  logic        strobe_missed_clear;
  logic [15:0] threshold;
  logic [11:0] gain;
  logic [15:0] t_min;
  logic [15:0] t_max;
  logic [11:0] g_min;
  logic [11:0] g_max;
  logic [15:0] t_step_max;
  logic [11:0] g_step;
  logic [15:0] ccdf_prob;
  logic [7:0]  m_target;
  logic [31:0] aclr_limit;
  logic [3:0]  aclr_margin;
  logic [3:0]  jump_shift;
  logic [15:0] nco_freq;

  // Log SRAM
  logic        log_ram_enable;
  logic        log_ram_write_enable;
  logic [5:0]  log_ram_address;
  logic [63:0] log_ram_write_data;
  logic [63:0] log_ram_write_mask;
  logic [63:0] log_ram_read_data;

  // Pulse table access
  logic [GENERATORS-1:0] access_request;
  logic        access_write;
  logic [5:0]  access_address;
  logic [63:0] access_write_data;
  logic [63:0] access_write_mask;
  logic [GENERATORS-1:0] access_granted;
  logic        write_landed;
  logic [GENERATORS-1:0] access_done;
  logic [GENERATORS-1:0][63:0] access_read_data;

  // Ring to bridge
  logic        ring_request;
  logic        ring_write;
  logic [15:0] ring_address;
  logic [31:0] ring_write_data;
  logic        ring_busy;
  logic        ring_done;
  logic [1:0]  ring_status;
  logic [31:0] ring_read_data;

  // Bridge to registers
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [1:0]  core_status;
  logic [31:0] core_read_data;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk             (clk),
    .raw_rst_n       (rst_n),
    .test_mode       (test_mode),
    .reset_pending_n (core_reset_pending_n),
    .rst_sync_n      (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk             (ring_clk),
    .raw_rst_n       (ring_rst_n),
    .test_mode       (test_mode),
    .reset_pending_n (ring_reset_pending_n),
    .rst_sync_n      (ring_rst_sync_n)
  );

  // Input register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      se <= 1'b0;
    end else begin
      se <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      x <= s_axis_tdata;
    end
  end

  // Peak detection and allocation
  peak_detector u_peak_detector (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .se            (se),
    .x_i           (x[15:0]),
    .x_q           (x[31:16]),
    .threshold     (threshold),
    .gain          (gain),
    .detect_enable (enable && pulses_valid),
    .peak          (peak),
    .exc_i         (peak_exc_i),
    .exc_q         (peak_exc_q),
    .power_clear   (power_clear),
    .power_total   (power_total)
  );

  pulse_allocator u_allocator (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .se                  (se),
    .peak                (peak),
    .exc_i               (peak_exc_i),
    .exc_q               (peak_exc_q),
    .bank_sel            (bank_sel),
    .generator_idle      (generator_idle),
    .dropped_clear       (dropped_clear),
    .start               (start),
    .start_exc_i         (start_exc_i),
    .start_exc_q         (start_exc_q),
    .start_bank          (start_bank),
    .peaks               (peaks),
    .peaks_dropped       (peaks_dropped),
    .dropped_in_subframe (dropped_in_subframe)
  );

  // Pulse generators, each with its pulse table
  for (genvar g = 0; g < GENERATORS; g++) begin : u_gen
    logic        ram_enable;
    logic        ram_write_enable;
    logic [5:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_write_mask;
    logic [63:0] ram_read_data;

    pulse_generator u_generator (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .reset_pending_n   (core_reset_pending_n),
      .scan_en           (scan_en),
      .se                (se),
      .start             (start[g]),
      .exc_i             (start_exc_i),
      .exc_q             (start_exc_q),
      .bank_sel          (start_bank),
      .idle              (generator_idle[g]),
      .bank_held         (generator_bank_held[g]),
      .contrib_i         (contrib_i[g]),
      .contrib_q         (contrib_q[g]),
      .ram_enable        (ram_enable),
      .ram_write_enable  (ram_write_enable),
      .ram_address       (ram_address),
      .ram_write_data    (ram_write_data),
      .ram_write_mask    (ram_write_mask),
      .ram_read_data     (ram_read_data),
      .access_request    (access_request[g]),
      .access_write      (access_write),
      .access_address    (access_address),
      .access_write_data (access_write_data),
      .access_write_mask (access_write_mask),
      .access_granted    (access_granted[g]),
      .access_done       (access_done[g]),
      .access_read_data  (access_read_data[g])
    );

    sram_1p_64x64 u_pulse (
      .clk          (clk),
      .enable       (ram_enable),
      .write_enable (ram_write_enable),
      .address      (ram_address),
      .write_data   (ram_write_data),
      .write_mask   (ram_write_mask),
      .read_data    (ram_read_data)
    );
  end

  // Main path delay. The contribution of tap 0 reaches the sum 13 samples after
  // the input register, and tap PULSE_HALF must meet its peak sample there. The
  // delay line's read and capture take two of those samples.
  delay_line #(
    .READ_DISTANCE (PULSE_HALF + 11)
  ) u_delay_line (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reset_pending_n  (core_reset_pending_n),
    .se               (se),
    .x                (x),
    .x_delayed        (x_delayed),
    .ram_a_enable     (delay_a_enable),
    .ram_a_address    (delay_a_address),
    .ram_a_write_data (delay_a_write_data),
    .ram_b_enable     (delay_b_enable),
    .ram_b_address    (delay_b_address),
    .ram_b_read_data  (delay_b_read_data)
  );

  sram_2p_256x32 u_delay (
    .clk            (clk),
    .a_enable       (delay_a_enable),
    .a_write_enable (1'b1),
    .a_address      (delay_a_address),
    .a_write_data   (delay_a_write_data),
    .a_read_data    (),
    .b_enable       (delay_b_enable),
    .b_write_enable (1'b0),
    .b_address      (delay_b_address),
    .b_write_data   (32'd0),
    .b_read_data    (delay_b_read_data)
  );

  // Cancellation and clipper slot
  cancel_sum u_cancel_sum (
    .clk       (clk),
    .se        (se),
    .x_delayed (x_delayed),
    .contrib_i (contrib_i),
    .contrib_q (contrib_q),
    .y         (y_cancelled)
  );

  sample_delay #(
    .WIDTH  (32),
    .STAGES (5)
  ) u_clipper_slot (
    .clk (clk),
    .se  (se),
    .d   (y_cancelled),
    .q   (y)
  );

  // Output register
  assign output_open = warmup == 6'(WARMUP);
  assign se_y = se && output_open;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      warmup <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
    end else begin
      m_axis_tvalid <= se_y;
      if (se_y) begin
        m_axis_tdata <= y;
      end
      if (se && !output_open) begin
        warmup <= warmup + 6'd1;
      end
    end
  end

  // Output statistics
  ccdf_histogram u_histogram (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reset_pending_n    (core_reset_pending_n),
    .se_y               (se_y),
    .y                  (y),
    .swap               (strobe_accepted),
    .sweep_read         (sweep_read),
    .sweep_address      (sweep_address),
    .sweep_clear        (sweep_clear),
    .sweep_data         (sweep_data),
    .drain_busy         (drain_busy),
    .clear_busy         (clear_busy),
    .hist0_a_enable     (hist0_a_enable),
    .hist0_a_address    (hist0_a_address),
    .hist0_a_read_data  (hist0_a_read_data),
    .hist0_b_enable     (hist0_b_enable),
    .hist0_b_address    (hist0_b_address),
    .hist0_b_write_data (hist0_b_write_data),
    .hist1_a_enable     (hist1_a_enable),
    .hist1_a_address    (hist1_a_address),
    .hist1_a_read_data  (hist1_a_read_data),
    .hist1_b_enable     (hist1_b_enable),
    .hist1_b_address    (hist1_b_address),
    .hist1_b_write_data (hist1_b_write_data)
  );

  sram_2p_256x32 u_hist0 (
    .clk            (clk),
    .a_enable       (hist0_a_enable),
    .a_write_enable (1'b0),
    .a_address      (hist0_a_address),
    .a_write_data   (32'd0),
    .a_read_data    (hist0_a_read_data),
    .b_enable       (hist0_b_enable),
    .b_write_enable (1'b1),
    .b_address      (hist0_b_address),
    .b_write_data   (hist0_b_write_data),
    .b_read_data    ()
  );

  sram_2p_256x32 u_hist1 (
    .clk            (clk),
    .a_enable       (hist1_a_enable),
    .a_write_enable (1'b0),
    .a_address      (hist1_a_address),
    .a_write_data   (32'd0),
    .a_read_data    (hist1_a_read_data),
    .b_enable       (hist1_b_enable),
    .b_write_enable (1'b1),
    .b_address      (hist1_b_address),
    .b_write_data   (hist1_b_write_data),
    .b_read_data    ()
  );

  aclr_meter u_meter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .se_y         (se_y),
    .y            (y),
    .nco_freq     (nco_freq),
    .meter_enable (meter_enable),
    .strobe       (strobe_accepted),
    .p_lower      (p_lower),
    .p_upper      (p_upper),
    .lower_valid  (lower_valid),
    .upper_valid  (upper_valid),
    .lower_stored (lower_stored),
    .upper_stored (upper_stored)
  );

  // Threshold and gain loop
  loop_controller u_loop (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .sf_strobe           (sf_strobe),
    .se_y                (se_y),
    .strobe_accepted     (strobe_accepted),
    .power_total         (power_total),
    .power_clear         (power_clear),
    .dropped_in_subframe (dropped_in_subframe),
    .dropped_clear       (dropped_clear),
    .p_lower             (p_lower),
    .p_upper             (p_upper),
    .lower_valid         (lower_valid),
    .upper_valid         (upper_valid),
    .lower_stored        (lower_stored),
    .upper_stored        (upper_stored),
    .sweep_read          (sweep_read),
    .sweep_address       (sweep_address),
    .sweep_clear         (sweep_clear),
    .sweep_data          (sweep_data),
    .drain_busy          (drain_busy),
    .clear_busy          (clear_busy),
    .loop_enable         (loop_enable),
    .meter_enable        (meter_enable),
    .threshold           (threshold),
    .gain                (gain),
    .t_min               (t_min),
    .t_max               (t_max),
    .g_min               (g_min),
    .g_max               (g_max),
    .t_step_max          (t_step_max),
    .g_step              (g_step),
    .ccdf_prob           (ccdf_prob),
    .m_target            (m_target),
    .aclr_limit          (aclr_limit),
    .aclr_margin         (aclr_margin),
    .jump_shift          (jump_shift),
    .commit              (commit),
    .strobe_missed_clear (strobe_missed_clear),
    .step_valid          (step_valid),
    .threshold_next      (threshold_next),
    .gain_next           (gain_next),
    .bank_sel            (bank_sel),
    .pulses_valid        (pulses_valid),
    .commit_pending      (commit_pending),
    .strobe_missed       (strobe_missed),
    .sweep_busy          (sweep_busy),
    .p_in                (p_in),
    .measured_bin        (measured_bin),
    .subframe_number     (subframe_number),
    .log_write           (log_write),
    .log_address         (log_address),
    .log_write_data      (log_write_data)
  );

  // Register file and log
  cfr_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reset_pending_n     (core_reset_pending_n),
    .request             (core_request),
    .request_write       (core_write),
    .request_address     (core_address),
    .request_write_data  (core_write_data),
    .done                (core_done),
    .status              (core_status),
    .read_data           (core_read_data),
    .enable              (enable),
    .loop_enable         (loop_enable),
    .meter_enable        (meter_enable),
    .commit              (commit),
    .strobe_missed_clear (strobe_missed_clear),
    .threshold           (threshold),
    .gain                (gain),
    .t_min               (t_min),
    .t_max               (t_max),
    .g_min               (g_min),
    .g_max               (g_max),
    .t_step_max          (t_step_max),
    .g_step              (g_step),
    .ccdf_prob           (ccdf_prob),
    .m_target            (m_target),
    .aclr_limit          (aclr_limit),
    .jump_shift          (jump_shift),
    .aclr_margin         (aclr_margin),
    .nco_freq            (nco_freq),
    .step_valid          (step_valid),
    .threshold_next      (threshold_next),
    .gain_next           (gain_next),
    .bank_sel            (bank_sel),
    .pulses_valid        (pulses_valid),
    .commit_pending      (commit_pending),
    .strobe_missed       (strobe_missed),
    .sweep_busy          (sweep_busy),
    .clear_busy          (clear_busy),
    .p_in                (p_in),
    .measured_bin        (measured_bin),
    .subframe_number     (subframe_number),
    .peaks               (peaks),
    .peaks_dropped       (peaks_dropped),
    .p_lower             (p_lower),
    .p_upper             (p_upper),
    .log_write           (log_write),
    .log_address         (log_address),
    .log_write_data      (log_write_data),
    .log_ram_enable      (log_ram_enable),
    .log_ram_write_enable(log_ram_write_enable),
    .log_ram_address     (log_ram_address),
    .log_ram_write_data  (log_ram_write_data),
    .log_ram_write_mask  (log_ram_write_mask),
    .log_ram_read_data   (log_ram_read_data),
    .generator_idle      (generator_idle),
    .generator_bank_held (generator_bank_held),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_write_mask   (access_write_mask),
    .access_granted      (access_granted),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .write_landed        (write_landed)
  );

  sram_1p_64x64 u_log (
    .clk          (clk),
    .enable       (log_ram_enable),
    .write_enable (log_ram_write_enable),
    .address      (log_ram_address),
    .write_data   (log_ram_write_data),
    .write_mask   (log_ram_write_mask),
    .read_data    (log_ram_read_data)
  );

  // Ring node and bridge
  ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_sof        (ring_in_sof),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_sof       (ring_out_sof),
    .ring_out_data      (ring_out_data),
    .request            (ring_request),
    .request_write      (ring_write),
    .request_address    (ring_address),
    .request_write_data (ring_write_data),
    .bridge_busy        (ring_busy),
    .response_valid     (ring_done),
    .response_status    (ring_status),
    .response_read_data (ring_read_data)
  );

  ring_bridge u_ring_bridge (
    .test_mode            (test_mode),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_sync_n),
    .ring_reset_pending_n (ring_reset_pending_n),
    .ring_request         (ring_request),
    .ring_write           (ring_write),
    .ring_address         (ring_address),
    .ring_write_data      (ring_write_data),
    .ring_busy            (ring_busy),
    .ring_done            (ring_done),
    .ring_status          (ring_status),
    .ring_read_data       (ring_read_data),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .reset_pending_n      (core_reset_pending_n),
    .core_request         (core_request),
    .core_write           (core_write),
    .core_address         (core_address),
    .core_write_data      (core_write_data),
    .core_done            (core_done),
    .core_status          (core_status),
    .core_read_data       (core_read_data),
    .core_write_landed    (write_landed)
  );

  // Observation bus
  obs_pipe u_obs_pipe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .obs_in_valid  (obs_in_valid),
    .obs_in_data   (obs_in_data),
    .obs_out_valid (obs_out_valid),
    .obs_out_data  (obs_out_data)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
