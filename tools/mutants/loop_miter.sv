// Both loop controllers from one start of zeros, with one channel power meter that the original's strobe drives.
// The core clock toggles in every step. Besides the outputs, every register of the two controllers but stale is
// compared, and the meter stores nothing from the multiply's end to the next strobe, so that the comparison is
// inductive over a window of a few cycles.
module loop_miter (
  (* gclk *) input logic global_clock,
  input  logic        rst_n,
  input  logic        sf_strobe,
  input  logic        se_y,
  input  logic [31:0] y,
  input  logic [15:0] nco_freq,
  input  logic        meter_enable,
  input  logic [31:0] power_sum,
  input  logic [7:0]  dropped_in_subframe,
  input  logic [31:0] sweep_data,
  input  logic        drain_busy,
  input  logic        clear_busy,
  input  logic        loop_enable,
  input  logic [15:0] threshold,
  input  logic [11:0] gain,
  input  logic [15:0] t_min,
  input  logic [15:0] t_max,
  input  logic [11:0] g_min,
  input  logic [11:0] g_max,
  input  logic [15:0] t_step_max,
  input  logic [11:0] g_step,
  input  logic [15:0] ccdf_prob,
  input  logic [7:0]  m_target,
  input  logic [31:0] aclr_limit,
  input  logic [3:0]  jump_shift,
  input  logic [3:0]  aclr_margin,
  input  logic        commit,
  input  logic        strobe_missed_clear
);
  logic        clk;
  logic        core_rst_n;
  logic        core_reset_pending_n;
  logic [31:0] p_lower;
  logic [31:0] p_upper;
  logic        lower_valid;
  logic        upper_valid;
  logic        lower_stored;
  logic        upper_stored;
  logic [173:0] original_out;
  logic [173:0] mutant_out;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .test_mode(1'b0),
    .reset_pending_n(core_reset_pending_n), .rst_sync_n(core_rst_n));

  aclr_meter u_meter (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .se_y(se_y), .y(y), .nco_freq(nco_freq),
    .meter_enable(meter_enable), .strobe(original_out[0]), .p_lower(p_lower), .p_upper(p_upper),
    .lower_valid(lower_valid), .upper_valid(upper_valid), .lower_stored(lower_stored), .upper_stored(upper_stored));

  loop_controller original (.rst_n(core_rst_n),
    .clk, .sf_strobe, .se_y, .power_sum, .dropped_in_subframe, .p_lower, .p_upper, .lower_valid, .upper_valid,
    .lower_stored, .upper_stored, .sweep_data, .drain_busy, .clear_busy, .loop_enable, .threshold, .gain, .t_min,
    .t_max, .g_min, .g_max, .t_step_max, .g_step, .ccdf_prob, .m_target, .aclr_limit, .jump_shift, .aclr_margin,
    .commit, .strobe_missed_clear, .strobe_accepted(original_out[0]), .power_clear(original_out[1]),
    .dropped_clear(original_out[2]), .sweep_read(original_out[3]), .sweep_address(original_out[11:4]),
    .sweep_clear(original_out[12]), .step_valid(original_out[13]), .threshold_next(original_out[29:14]),
    .gain_next(original_out[41:30]), .bank_sel(original_out[42]), .pulses_valid(original_out[43]),
    .commit_pending(original_out[44]), .strobe_missed(original_out[45]), .sweep_busy(original_out[46]),
    .p_in(original_out[78:47]), .measured_bin(original_out[86:79]), .subframe_number(original_out[102:87]),
    .log_write(original_out[103]), .log_address(original_out[109:104]), .log_write_data(original_out[173:110]));

  loop_controller_mutant mutant (.rst_n(core_rst_n),
    .clk, .sf_strobe, .se_y, .power_sum, .dropped_in_subframe, .p_lower, .p_upper, .lower_valid, .upper_valid,
    .lower_stored, .upper_stored, .sweep_data, .drain_busy, .clear_busy, .loop_enable, .threshold, .gain, .t_min,
    .t_max, .g_min, .g_max, .t_step_max, .g_step, .ccdf_prob, .m_target, .aclr_limit, .jump_shift, .aclr_margin,
    .commit, .strobe_missed_clear, .strobe_accepted(mutant_out[0]), .power_clear(mutant_out[1]),
    .dropped_clear(mutant_out[2]), .sweep_read(mutant_out[3]), .sweep_address(mutant_out[11:4]),
    .sweep_clear(mutant_out[12]), .step_valid(mutant_out[13]), .threshold_next(mutant_out[29:14]),
    .gain_next(mutant_out[41:30]), .bank_sel(mutant_out[42]), .pulses_valid(mutant_out[43]),
    .commit_pending(mutant_out[44]), .strobe_missed(mutant_out[45]), .sweep_busy(mutant_out[46]),
    .p_in(mutant_out[78:47]), .measured_bin(mutant_out[86:79]), .subframe_number(mutant_out[102:87]),
    .log_write(mutant_out[103]), .log_address(mutant_out[109:104]), .log_write_data(mutant_out[173:110]));

  always_comb begin
    assert (original_out == mutant_out);
    assert (original.state == mutant.state);
    assert (original.strobe_q == mutant.strobe_q);
    assert (original.started == mutant.started);
    assert (original.first_subframe == mutant.first_subframe);
    assert (original.sample_count == mutant.sample_count);
    assert (original.subframe_samples == mutant.subframe_samples);
    assert (original.p_in_prev == mutant.p_in_prev);
    assert (original.dropped == mutant.dropped);
    assert (original.subframe_count == mutant.subframe_count);
    assert (original.multiply_bit == mutant.multiply_bit);
    assert (original.count_bound == mutant.count_bound);
    assert (original.jump == mutant.jump);
    assert (original.near_bound == mutant.near_bound);
    assert (original.read_delay == mutant.read_delay);
    assert (original.data_valid == mutant.data_valid);
    assert (original.data_bin == mutant.data_bin);
    assert (original.cumulative == mutant.cumulative);
    assert (original.cumulative_valid == mutant.cumulative_valid);
    assert (original.cumulative_bin == mutant.cumulative_bin);
    assert (original.found == mutant.found);
    assert (original.sweep_bin == mutant.sweep_bin);
    assert (original.decide_step == mutant.decide_step);
    assert (original.lower_fresh == mutant.lower_fresh);
    assert (original.upper_fresh == mutant.upper_fresh);
    assert (original.skipped == mutant.skipped);
    assert (original.aclr_valid == mutant.aclr_valid);
    assert (original.aclr_over == mutant.aclr_over);
    assert (original.above == mutant.above);
    assert (original.below == mutant.below);
    assert (original.distance == mutant.distance);
    assert (original.hold == mutant.hold);
    assert (original.aclr_near == mutant.aclr_near);
    assert (original.threshold_step == mutant.threshold_step);
    assert (original.step_taken == mutant.step_taken);
    assert (original.threshold_sum == mutant.threshold_sum);
    assert (original.gain_sum == mutant.gain_sum);
    assert (original.state == 3'd0 || original.state == 3'd1 || u_meter.store_delay == 7'd0);
  end
endmodule
