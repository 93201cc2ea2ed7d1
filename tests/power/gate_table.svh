// Gated groups of release 2.0, one row per clock gate: its enable pin, then the OR of the events for which a
// register of its group loads, from u_group_events or the nets between the units. Events that come from another
// unit (se, the accepted strobe, a sweep read, the allocator's start, core_request) are the same nets that the
// enables take, and a comment marks each row whose terms are nothing else.

`define GATED_GROUP(id, label, pin, condition) \
  gated_group #(.NAME(label)) g_``id (.clk(clk), .armed(core_armed), .enable(pin), .terms(condition));

  bind clock_gate gate_instance u_gate_instance (.clk(clk), .test_enable(test_enable), .scan_en(power_tb.scan_en));
  gate_coverage u_gate_coverage (.clk(clk));

  // Output register and warm-up count
  `GATED_GROUP(output, "u_output_gate", dut.u_output_gate.enable,
               u_group_events.output_sample || !dut.core_rst_n)
  `GATED_GROUP(warmup, "u_warmup_gate", dut.u_warmup_gate.enable,
               u_group_events.warmup_sample || !dut.core_rst_n)

  // Register file
  // The request is the bridge's core_request, the same net as the enable.
  `GATED_GROUP(regs_request, "u_regs.u_request_gate", dut.u_regs.u_request_gate.enable,
               dut.core_request || !dut.core_rst_n)
  `GATED_GROUP(regs_access, "u_regs.u_access_gate", dut.u_regs.u_access_gate.enable,
               u_group_events.access_open || !dut.core_rst_n)
  `GATED_GROUP(regs_threshold, "u_regs.u_threshold_gate", dut.u_regs.u_threshold_gate.enable,
               u_group_events.register_written[3] || dut.log_write || !dut.core_rst_n)
  `GATED_GROUP(regs_gain, "u_regs.u_gain_gate", dut.u_regs.u_gain_gate.enable,
               u_group_events.register_written[4] || dut.log_write || !dut.core_rst_n)
  `GATED_GROUP(regs_t_min, "u_regs.u_t_min_gate", dut.u_regs.u_t_min_gate.enable,
               u_group_events.register_written[5] || !dut.core_rst_n)
  `GATED_GROUP(regs_t_max, "u_regs.u_t_max_gate", dut.u_regs.u_t_max_gate.enable,
               u_group_events.register_written[6] || !dut.core_rst_n)
  `GATED_GROUP(regs_g_min, "u_regs.u_g_min_gate", dut.u_regs.u_g_min_gate.enable,
               u_group_events.register_written[7] || !dut.core_rst_n)
  `GATED_GROUP(regs_g_max, "u_regs.u_g_max_gate", dut.u_regs.u_g_max_gate.enable,
               u_group_events.register_written[8] || !dut.core_rst_n)
  `GATED_GROUP(regs_t_step_max, "u_regs.u_t_step_max_gate", dut.u_regs.u_t_step_max_gate.enable,
               u_group_events.register_written[9] || !dut.core_rst_n)
  `GATED_GROUP(regs_g_step, "u_regs.u_g_step_gate", dut.u_regs.u_g_step_gate.enable,
               u_group_events.register_written[10] || !dut.core_rst_n)
  `GATED_GROUP(regs_ccdf_prob, "u_regs.u_ccdf_prob_gate", dut.u_regs.u_ccdf_prob_gate.enable,
               u_group_events.register_written[11] || !dut.core_rst_n)
  `GATED_GROUP(regs_aclr_limit, "u_regs.u_aclr_limit_gate", dut.u_regs.u_aclr_limit_gate.enable,
               u_group_events.register_written[13] || !dut.core_rst_n)
  `GATED_GROUP(regs_nco_freq, "u_regs.u_nco_freq_gate", dut.u_regs.u_nco_freq_gate.enable,
               u_group_events.register_written[15] || !dut.core_rst_n)
  `GATED_GROUP(regs_clip_threshold, "u_regs.u_clip_threshold_gate", dut.u_regs.u_clip_threshold_gate.enable,
               u_group_events.register_written[23] || !dut.core_rst_n)
  `GATED_GROUP(regs_clip_limit, "u_regs.u_clip_limit_gate", dut.u_regs.u_clip_limit_gate.enable,
               u_group_events.register_written[24] || !dut.core_rst_n)
  `GATED_GROUP(regs_clip_step, "u_regs.u_clip_step_gate", dut.u_regs.u_clip_step_gate.enable,
               u_group_events.register_written[25] || !dut.core_rst_n)
  `GATED_GROUP(regs_log_word, "u_regs.u_log_word_gate", dut.u_regs.u_log_word_gate.enable,
               u_group_events.log_access_before || !dut.core_rst_n)
  // The response loads in the cycle before its done, so this row is checked against the done a cycle later.
  gated_group #(.NAME("u_regs.u_response_gate"), .LAG(1)) g_regs_response (.clk(clk), .armed(core_armed),
    .enable(dut.u_regs.u_response_gate.enable), .terms(dut.core_done || u_group_events.reset_before));

  // Histogram
  `GATED_GROUP(hist_bank, "u_histogram.u_bank_gate", dut.u_histogram.u_bank_gate.enable,
               u_group_events.clear_pass || dut.strobe_accepted || dut.sweep_read || u_group_events.sweep_before
               || !dut.core_rst_n)
  `GATED_GROUP(hist_input, "u_histogram.u_input_gate", dut.u_histogram.u_input_gate.enable,
               u_group_events.counted || !dut.core_rst_n)
  `GATED_GROUP(hist_abs, "u_histogram.u_abs_gate", dut.u_histogram.u_abs_gate.enable,
               u_group_events.update_valid[1] || !dut.core_rst_n)
  `GATED_GROUP(hist_hilo, "u_histogram.u_hilo_gate", dut.u_histogram.u_hilo_gate.enable,
               u_group_events.update_valid[2] || !dut.core_rst_n)
  `GATED_GROUP(hist_bin, "u_histogram.u_bin_gate", dut.u_histogram.u_bin_gate.enable,
               u_group_events.update_valid[3] || !dut.core_rst_n)
  `GATED_GROUP(hist_capture, "u_histogram.u_capture_gate", dut.u_histogram.u_capture_gate.enable,
               u_group_events.update_valid[4] || !dut.core_rst_n)
  `GATED_GROUP(hist_increment, "u_histogram.u_increment_gate", dut.u_histogram.u_increment_gate.enable,
               u_group_events.update_valid[5] || !dut.core_rst_n)
  `GATED_GROUP(hist_read0, "u_histogram.u_read0_gate", dut.u_histogram.u_read0_gate.enable,
               u_group_events.read_before[0])
  `GATED_GROUP(hist_read1, "u_histogram.u_read1_gate", dut.u_histogram.u_read1_gate.enable,
               u_group_events.read_before[1])
  // A forward needs a sample in the read stage. The enable's match_inc term leaves rd_valid out, and this row
  // reports the cycles in which that alone opens the gate.
  `GATED_GROUP(hist_write1, "u_histogram.u_write1_gate", dut.u_histogram.u_write1_gate.enable,
               u_group_events.forward_one)
  `GATED_GROUP(hist_write2, "u_histogram.u_write2_gate", dut.u_histogram.u_write2_gate.enable,
               u_group_events.forward_two)

  // Loop controller
  `GATED_GROUP(loop_sequence, "u_loop.u_sequence_gate", dut.u_loop.u_sequence_gate.enable,
               u_group_events.strobe_before || u_group_events.sequence_running || u_group_events.clear_pass
               || u_group_events.commit_written[2] || u_group_events.missed_clear_written[2]
               || u_group_events.lower_store || u_group_events.upper_store || !dut.core_rst_n)
  `GATED_GROUP(loop_sample_count, "u_loop.u_sample_count_gate", dut.u_loop.u_sample_count_gate.enable,
               dut.strobe_accepted || u_group_events.counted || !dut.core_rst_n)
  `GATED_GROUP(loop_clip_counter, "u_loop.u_clip_counter_gate", dut.u_loop.u_clip_counter_gate.enable,
               dut.strobe_accepted || u_group_events.clip_counted || !dut.core_rst_n)
  // The accepted strobe is the same net as the enable.
  `GATED_GROUP(loop_strobe, "u_loop.u_strobe_gate", dut.u_loop.u_strobe_gate.enable,
               dut.strobe_accepted || !dut.core_rst_n)
  `GATED_GROUP(loop_bound, "u_loop.u_bound_gate", dut.u_loop.u_bound_gate.enable,
               dut.strobe_accepted || u_group_events.multiply || !dut.core_rst_n)
  `GATED_GROUP(loop_jump, "u_loop.u_jump_gate", dut.u_loop.u_jump_gate.enable,
               dut.strobe_accepted || u_group_events.multiply_jump || !dut.core_rst_n)
  `GATED_GROUP(loop_near, "u_loop.u_near_gate", dut.u_loop.u_near_gate.enable,
               dut.strobe_accepted || u_group_events.multiply_near || u_group_events.decide[0] || !dut.core_rst_n)
  `GATED_GROUP(loop_cumulative, "u_loop.u_cumulative_gate", dut.u_loop.u_cumulative_gate.enable,
               dut.strobe_accepted || u_group_events.sweep_past[2] || !dut.core_rst_n)
  `GATED_GROUP(loop_decide0, "u_loop.u_decide0_gate", dut.u_loop.u_decide0_gate.enable,
               u_group_events.decide[0] || !dut.core_rst_n)
  `GATED_GROUP(loop_decide1, "u_loop.u_decide1_gate", dut.u_loop.u_decide1_gate.enable,
               u_group_events.decide[1] || !dut.core_rst_n)
  // The log write is the loop's LOG state, the same decode as the enable.
  `GATED_GROUP(loop_log, "u_loop.u_log_gate", dut.u_loop.u_log_gate.enable,
               dut.log_write || !dut.core_rst_n)

  // Peak detector
  // The magnitude and sample stages take every sample, so their term is the sample enable, the enable's own net.
  `GATED_GROUP(peak_magnitude, "u_peak_detector.u_magnitude_gate", dut.u_peak_detector.u_magnitude_gate.enable,
               dut.se || !dut.core_rst_n)
  `GATED_GROUP(peak_sample, "u_peak_detector.u_sample_gate", dut.u_peak_detector.u_sample_gate.enable, dut.se)
  `GATED_GROUP(peak_candidate, "u_peak_detector.u_candidate_gate", dut.u_peak_detector.u_candidate_gate.enable,
               dut.se && u_group_events.candidate)
  `GATED_GROUP(peak_ratio, "u_peak_detector.u_ratio_gate", dut.u_peak_detector.u_ratio_gate.enable,
               dut.se && u_group_events.peak_stage[5])
  `GATED_GROUP(peak_scale, "u_peak_detector.u_scale_gate", dut.u_peak_detector.u_scale_gate.enable,
               dut.se && u_group_events.peak_stage[6])
  `GATED_GROUP(peak_excess, "u_peak_detector.u_excess_gate", dut.u_peak_detector.u_excess_gate.enable,
               dut.se && u_group_events.peak_stage[7])
  `GATED_GROUP(peak_power, "u_peak_detector.u_power_gate", dut.u_peak_detector.u_power_gate.enable,
               dut.strobe_accepted || u_group_events.se_before || !dut.core_rst_n)

  // Allocator
  // Its sample stage takes every sample, with the enable's own net as its term.
  `GATED_GROUP(allocator_sample, "u_allocator.u_sample_gate", dut.u_allocator.u_sample_gate.enable, dut.se)
  `GATED_GROUP(allocator_peaks, "u_allocator.u_peaks_gate", dut.u_allocator.u_peaks_gate.enable,
               u_group_events.counted_peak || !dut.core_rst_n)
  `GATED_GROUP(allocator_dropped, "u_allocator.u_dropped_gate", dut.u_allocator.u_dropped_gate.enable,
               u_group_events.dropped_peak || !dut.core_rst_n)
  `GATED_GROUP(allocator_subframe, "u_allocator.u_subframe_gate", dut.u_allocator.u_subframe_gate.enable,
               dut.strobe_accepted || u_group_events.dropped_peak || !dut.core_rst_n)

  // Delay line and cancellation sum
  // Both take every sample, with the enable's own net as their term.
  `GATED_GROUP(delay_address, "u_delay_line.u_address_gate", dut.u_delay_line.u_address_gate.enable,
               dut.se || !dut.core_rst_n)
  `GATED_GROUP(delay_sample, "u_delay_line.u_sample_gate", dut.u_delay_line.u_sample_gate.enable, dut.se)
  `GATED_GROUP(cancel_sample, "u_cancel_sum.u_sample_gate", dut.u_cancel_sum.u_sample_gate.enable, dut.se)

  // Clipper
  `GATED_GROUP(clipper_square, "u_clipper.u_square_gate", dut.u_clipper.u_square_gate.enable,
               u_group_events.clip_square || !dut.core_rst_n)
  `GATED_GROUP(clipper_product, "u_clipper.u_product_gate", dut.u_clipper.u_product_gate.enable,
               u_group_events.clip_square)
  `GATED_GROUP(clipper_pair, "u_clipper.u_pair_gate", dut.u_clipper.u_pair_gate.enable,
               u_group_events.clip_square_end || !dut.core_rst_n)
  // The sample and flag stages take every sample, with the enable's own net as their term.
  `GATED_GROUP(clipper_sample, "u_clipper.u_sample_gate", dut.u_clipper.u_sample_gate.enable, dut.se)
  `GATED_GROUP(clipper_flag, "u_clipper.u_flag_gate", dut.u_clipper.u_flag_gate.enable, dut.se || !dut.core_rst_n)
  // CTRL.clip_enable is the register file's output, the same net as in the enable.
  `GATED_GROUP(clipper_compare, "u_clipper.u_compare_gate", dut.u_clipper.u_compare_gate.enable,
               dut.se && dut.clip_enable)
  `GATED_GROUP(clipper_normalize, "u_clipper.u_normalize_gate", dut.u_clipper.u_normalize_gate.enable,
               dut.se && u_group_events.clip_stage1)
  `GATED_GROUP(clipper_table, "u_clipper.u_table_gate", dut.u_clipper.u_table_gate.enable,
               dut.se && u_group_events.clip_over[2])
  `GATED_GROUP(clipper_scale, "u_clipper.u_scale_gate", dut.u_clipper.u_scale_gate.enable,
               (dut.se && u_group_events.clip_over[3]) || !dut.core_rst_n)

  // Meter
  // CTRL.meter_enable is the register file's output, the same net as in the enable.
  `GATED_GROUP(meter_clock, "u_meter.u_clock_gate", dut.u_meter.u_clock_gate.enable, u_group_events.meter_on)
  `GATED_GROUP(meter_strobe, "u_meter.u_strobe_gate", dut.u_meter.u_strobe_gate.enable,
               dut.strobe_accepted || (|u_group_events.strobe_past[7:1]) || !dut.core_rst_n)
  `GATED_GROUP(meter_lower, "u_meter.u_lower_gate", dut.u_meter.u_lower_gate.enable,
               (u_group_events.meter_on && u_group_events.lower_store) || !dut.core_rst_n)
  `GATED_GROUP(meter_upper, "u_meter.u_upper_gate", dut.u_meter.u_upper_gate.enable,
               (u_group_events.meter_on && u_group_events.upper_store) || !dut.core_rst_n)
  `GATED_GROUP(meter_phase, "u_meter.u_phase_gate", dut.u_meter.u_phase_gate.enable,
               (u_group_events.meter_on && u_group_events.take) || !dut.core_rst_n)
  `GATED_GROUP(meter_integral, "u_meter.u_integral_gate", dut.u_meter.u_integral_gate.enable,
               (u_group_events.meter_on && (u_group_events.strobe_past[2] || u_group_events.measured[3]))
               || !dut.core_rst_n)
  `GATED_GROUP(meter_power, "u_meter.u_power_gate", dut.u_meter.u_power_gate.enable,
               (u_group_events.meter_on && (u_group_events.strobe_past[7] || u_group_events.dump_past[4]))
               || !dut.core_rst_n)
  `GATED_GROUP(meter_mixer, "u_meter.u_mixer_gate", dut.u_meter.u_mixer_gate.enable,
               u_group_events.meter_on && (u_group_events.measured[1] || u_group_events.measured[2]))
  `GATED_GROUP(meter_dump, "u_meter.u_dump_gate", dut.u_meter.u_dump_gate.enable,
               u_group_events.meter_on && (u_group_events.dump || u_group_events.dump_past[1]))
  `GATED_GROUP(meter_square, "u_meter.u_square_gate", dut.u_meter.u_square_gate.enable,
               u_group_events.meter_on && (|u_group_events.dump_past[3:1]))

  // Generators
  // The excess registers load at the allocator's start, with the enable's own nets as their terms.
  `GATED_GROUP(gen0_control, "u_gen[0].u_generator.u_control_gate", dut.u_gen[0].u_generator.u_control_gate.enable,
               dut.start[0] || u_group_events.pulse_playing[0] || u_group_events.pulse_window[0] || !dut.core_rst_n)
  `GATED_GROUP(gen0_access, "u_gen[0].u_generator.u_access_gate", dut.u_gen[0].u_generator.u_access_gate.enable,
               u_group_events.ring_read_before[0])
  `GATED_GROUP(gen0_excess, "u_gen[0].u_generator.u_excess_gate", dut.u_gen[0].u_generator.u_excess_gate.enable,
               dut.se && dut.start[0])
  `GATED_GROUP(gen0_excess_hold, "u_gen[0].u_generator.u_excess_hold_gate",
               dut.u_gen[0].u_generator.u_excess_hold_gate.enable, u_group_events.excess_hold[0])
  `GATED_GROUP(gen0_capture, "u_gen[0].u_generator.u_capture_gate", dut.u_gen[0].u_generator.u_capture_gate.enable,
               u_group_events.pulse_read_before[0])
  `GATED_GROUP(gen0_odd, "u_gen[0].u_generator.u_odd_gate", dut.u_gen[0].u_generator.u_odd_gate.enable,
               u_group_events.even_tap[0])
  `GATED_GROUP(gen0_product, "u_gen[0].u_generator.u_product_gate", dut.u_gen[0].u_generator.u_product_gate.enable,
               u_group_events.tap[0])
  `GATED_GROUP(gen0_contrib, "u_gen[0].u_generator.u_contrib_gate", dut.u_gen[0].u_generator.u_contrib_gate.enable,
               (dut.se && (dut.start[0] || u_group_events.pulse_playing[0])) || !dut.core_rst_n)
  `GATED_GROUP(gen1_control, "u_gen[1].u_generator.u_control_gate", dut.u_gen[1].u_generator.u_control_gate.enable,
               dut.start[1] || u_group_events.pulse_playing[1] || u_group_events.pulse_window[1] || !dut.core_rst_n)
  `GATED_GROUP(gen1_access, "u_gen[1].u_generator.u_access_gate", dut.u_gen[1].u_generator.u_access_gate.enable,
               u_group_events.ring_read_before[1])
  `GATED_GROUP(gen1_excess, "u_gen[1].u_generator.u_excess_gate", dut.u_gen[1].u_generator.u_excess_gate.enable,
               dut.se && dut.start[1])
  `GATED_GROUP(gen1_excess_hold, "u_gen[1].u_generator.u_excess_hold_gate",
               dut.u_gen[1].u_generator.u_excess_hold_gate.enable, u_group_events.excess_hold[1])
  `GATED_GROUP(gen1_capture, "u_gen[1].u_generator.u_capture_gate", dut.u_gen[1].u_generator.u_capture_gate.enable,
               u_group_events.pulse_read_before[1])
  `GATED_GROUP(gen1_odd, "u_gen[1].u_generator.u_odd_gate", dut.u_gen[1].u_generator.u_odd_gate.enable,
               u_group_events.even_tap[1])
  `GATED_GROUP(gen1_product, "u_gen[1].u_generator.u_product_gate", dut.u_gen[1].u_generator.u_product_gate.enable,
               u_group_events.tap[1])
  `GATED_GROUP(gen1_contrib, "u_gen[1].u_generator.u_contrib_gate", dut.u_gen[1].u_generator.u_contrib_gate.enable,
               (dut.se && (dut.start[1] || u_group_events.pulse_playing[1])) || !dut.core_rst_n)

`undef GATED_GROUP
