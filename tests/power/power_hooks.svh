// Power-intent monitor on the release under test, connected by hierarchical names. The requester nets are those
// between the units in cfr, and the enables are the macro pins inside the SRAM wrappers. The events of the gated
// groups come from the same nets, the ports and the specification's arithmetic in this bench.

  power_intent #(
    .GENERATORS (2)
  ) u_power_intent (
    .clk                (clk),
    .armed              (core_armed),
    .core_rst_n         (dut.core_rst_n),
    .reset_pending_n    (dut.core_reset_pending_n),
    .se                 (dut.se),
    .se_y               (dut.se_y),
    .start              (dut.start),
    .access_granted     (dut.access_granted),
    .core_request       (dut.core_request),
    .core_write         (dut.core_write),
    .core_address       (dut.core_address),
    .core_done          (dut.core_done),
    .log_write          (dut.log_write),
    .strobe_accepted    (dut.strobe_accepted),
    .sweep_read         (dut.sweep_read),
    .clear_busy         (dut.clear_busy),
    .pulse_enable       ({dut.u_gen[1].u_pulse.u_macro.A_MEN, dut.u_gen[0].u_pulse.u_macro.A_MEN}),
    .log_enable         (dut.u_log.u_macro.A_MEN),
    .hist0_read_enable  (dut.u_hist0.u_macro.A_MEN),
    .hist0_write_enable (dut.u_hist0.u_macro.B_MEN),
    .hist1_read_enable  (dut.u_hist1.u_macro.A_MEN),
    .hist1_write_enable (dut.u_hist1.u_macro.B_MEN),
    .delay_write_enable (dut.u_delay.u_macro.A_MEN),
    .delay_read_enable  (dut.u_delay.u_macro.B_MEN),
    .write_pins         ({dut.u_delay.u_macro.B_WEN, dut.u_delay.u_macro.A_WEN, dut.u_hist1.u_macro.B_WEN,
                          dut.u_hist1.u_macro.A_WEN, dut.u_hist0.u_macro.B_WEN, dut.u_hist0.u_macro.A_WEN,
                          dut.u_log.u_macro.A_WEN, dut.u_gen[1].u_pulse.u_macro.A_WEN,
                          dut.u_gen[0].u_pulse.u_macro.A_WEN}),
    .read_pins          ({dut.u_delay.u_macro.B_REN, dut.u_delay.u_macro.A_REN, dut.u_hist1.u_macro.B_REN,
                          dut.u_hist1.u_macro.A_REN, dut.u_hist0.u_macro.B_REN, dut.u_hist0.u_macro.A_REN,
                          dut.u_log.u_macro.A_REN, dut.u_gen[1].u_pulse.u_macro.A_REN,
                          dut.u_gen[0].u_pulse.u_macro.A_REN})
  );

  // Events of the gated groups
  group_events #(
    .GENERATORS (2)
  ) u_group_events (
    .clk             (clk),
    .core_rst_n      (dut.core_rst_n),
    .reset_pending_n (dut.core_reset_pending_n),
    .se              (dut.se),
    .input_magnitude (17'(magnitude(dut.x))),
    .clipper_input   (dut.y_cancelled),
    .output_bin      (8'(histogram_bin(dut.y))),
    .clipped         (dut.clipped),
    .sf_strobe       (sf_strobe),
    .strobe_accepted (dut.strobe_accepted),
    .sweep_read      (dut.sweep_read),
    .sweep_address   (dut.sweep_address),
    .log_write       (dut.log_write),
    .detect_enable   (dut.enable && dut.pulses_valid),
    .threshold       (dut.threshold),
    .meter_enable    (dut.meter_enable),
    .clip_enable     (dut.clip_enable),
    .clip_threshold  (dut.clip_threshold),
    .jump_shift      (dut.jump_shift),
    .aclr_margin     (dut.aclr_margin),
    .start           (dut.start),
    .generator_idle  (dut.generator_idle),
    .access_granted  (dut.access_granted),
    .core_request    (dut.core_request),
    .core_write      (dut.core_write),
    .core_address    (dut.core_address),
    .core_write_data (dut.core_write_data),
    .core_done       (dut.core_done)
  );

`ifndef POWER_NO_GATE_TABLE
`include "gate_table.svh"
`endif
