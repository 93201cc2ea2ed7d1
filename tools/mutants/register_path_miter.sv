// Both register paths from one start of zeros, with five or six clk edges between two ring_clk edges and each
// reset held for at least four edges of its own clock
module register_path_miter
  import cfr_pkg::*;
(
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
  input  logic [63:0] log_ram_read_data
);
  logic        clk;
  logic        ring_clk;
  logic [2:0]  core_edges;

  // Clocks, as in the bridge's own ratio miter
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

  // Resets
  // Both start asserted, from the zeros. A reset is released only after five edges of its clock while it was
  // low, because the first of them may come in the step in which it fell and still sample it high. Each is then
  // held for at least the four cycles that the interface specification asks.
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

  // The loop controller writes its log for one cycle and then goes idle
  logic log_write;
  logic log_write_last;

  always_ff @(posedge clk) begin
    log_write_last <= log_write;
  end

  assign log_write = log_request && !log_write_last;

  logic [17:0]  original_ring;
  logic [196:0] original_registers;
  logic [71:0]  original_log;
  logic [GENERATORS-1:0][135:0] original_pulse;
  logic [3*GENERATORS-1:0] original_allocation;
  logic [17:0]  mutant_ring;
  logic [196:0] mutant_registers;
  logic [71:0]  mutant_log;
  logic [GENERATORS-1:0][135:0] mutant_pulse;
  logic [3*GENERATORS-1:0] mutant_allocation;

  register_path_side_original original (.clk, .ring_clk, .rst_n, .ring_rst_n, .ring_in_valid, .ring_in_sof,
    .ring_in_data, .s_axis_tvalid, .peak, .exc_i, .exc_q, .bank_sel, .pulse_read_data, .step_valid,
    .threshold_next, .gain_next, .pulses_valid, .commit_pending, .strobe_missed, .sweep_busy, .clear_busy, .p_in,
    .measured_bin, .subframe_number, .peaks, .peaks_dropped, .p_lower, .p_upper, .log_write, .log_address,
    .log_write_data, .log_ram_read_data, .ring_out(original_ring), .registers(original_registers),
    .log_port(original_log), .pulse_port(original_pulse), .allocation(original_allocation));
  register_path_side_mutant mutant (.clk, .ring_clk, .rst_n, .ring_rst_n, .ring_in_valid, .ring_in_sof,
    .ring_in_data, .s_axis_tvalid, .peak, .exc_i, .exc_q, .bank_sel, .pulse_read_data, .step_valid,
    .threshold_next, .gain_next, .pulses_valid, .commit_pending, .strobe_missed, .sweep_busy, .clear_busy, .p_in,
    .measured_bin, .subframe_number, .peaks, .peaks_dropped, .p_lower, .p_upper, .log_write, .log_address,
    .log_write_data, .log_ram_read_data, .ring_out(mutant_ring), .registers(mutant_registers),
    .log_port(mutant_log), .pulse_port(mutant_pulse), .allocation(mutant_allocation));

  always_comb begin
    assert (original_ring == mutant_ring);
    assert (original_registers == mutant_registers);
    assert (original_log == mutant_log);
    assert (original_pulse == mutant_pulse);
    assert (original_allocation == mutant_allocation);
  end
endmodule
