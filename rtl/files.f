rtl/cfr_pkg.sv
rtl/sram_1p_64x64.sv
rtl/sram_2p_256x32.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sample_delay.sv
rtl/obs_pipe.sv
rtl/peak_detector.sv
rtl/pulse_allocator.sv
rtl/pulse_generator.sv
rtl/delay_line.sv
rtl/cancel_sum.sv
rtl/ccdf_histogram.sv
rtl/aclr_meter.sv
rtl/loop_controller.sv
rtl/ring_node.sv
rtl/ring_bridge.sv
rtl/cfr_regs.sv
rtl/cfr.sv
