{
 "top": "cfr",
 "files": [
  "build/final_power/rtl/cfr_pkg.sv",
  "build/final_power/rtl/sram_1p_64x64.sv",
  "build/final_power/rtl/sram_2p_256x32.sv",
  "build/final_power/rtl/clock_gate.sv",
  "build/final_power/rtl/sync_2ff.sv",
  "build/final_power/rtl/reset_sync.sv",
  "build/final_power/rtl/obs_pipe.sv",
  "build/final_power/rtl/peak_detector.sv",
  "build/final_power/rtl/pulse_allocator.sv",
  "build/final_power/rtl/pulse_generator.sv",
  "build/final_power/rtl/delay_line.sv",
  "build/final_power/rtl/cancel_sum.sv",
  "build/final_power/rtl/polar_clipper.sv",
  "build/final_power/rtl/ccdf_histogram.sv",
  "build/final_power/rtl/aclr_meter.sv",
  "build/final_power/rtl/loop_controller.sv",
  "build/final_power/rtl/ring_node.sv",
  "build/final_power/rtl/ring_bridge.sv",
  "build/final_power/rtl/cfr_regs.sv",
  "build/final_power/rtl/cfr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.5,
   "target_ns": 7.5
  },
  {
   "port": "ring_clk",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "cfr_tb",
  "files": [
   "build/final_power/tb/cells/sg13g2_slgcp_1.v",
   "build/final_power/tb/cfr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/final_gain",
   "tests/cases/final_power"
  ],
  "seconds": 3,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=loop_steps_and_gaps",
   "+test=peaks_and_saturation",
   "+test=ring_and_ring_reset",
   "+test=pulse_bank",
   "+test=histogram",
   "+test=loop_aclr",
   "+test=core_reset_and_reset_write",
   "+test=clip_threshold",
   "+test=clip_count",
   "+test=loop_clip_and_loop_gain",
   "+test=clip_reset_and_loop_edges +cases=tests/cases/final_power"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/cfr_model.py",
 "macros": [
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cfr_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
