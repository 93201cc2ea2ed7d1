{
 "top": "cfr",
 "files": [
  "build/final_fast/rtl/cfr_pkg.sv",
  "build/final_fast/rtl/sram_1p_64x64.sv",
  "build/final_fast/rtl/sram_2p_256x32.sv",
  "build/final_fast/rtl/clock_gate.sv",
  "build/final_fast/rtl/sync_2ff.sv",
  "build/final_fast/rtl/reset_sync.sv",
  "build/final_fast/rtl/obs_pipe.sv",
  "build/final_fast/rtl/peak_detector.sv",
  "build/final_fast/rtl/pulse_allocator.sv",
  "build/final_fast/rtl/pulse_generator.sv",
  "build/final_fast/rtl/delay_line.sv",
  "build/final_fast/rtl/cancel_sum.sv",
  "build/final_fast/rtl/polar_clipper.sv",
  "build/final_fast/rtl/ccdf_histogram.sv",
  "build/final_fast/rtl/aclr_meter.sv",
  "build/final_fast/rtl/loop_controller.sv",
  "build/final_fast/rtl/ring_node.sv",
  "build/final_fast/rtl/ring_bridge.sv",
  "build/final_fast/rtl/cfr_regs.sv",
  "build/final_fast/rtl/cfr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.666,
   "target_ns": 6.666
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
   "build/final_fast/tb/cells/sg13g2_slgcp_1.v",
   "build/final_fast/tb/cfr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/final_fast"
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
   "+test=clip_reset_and_loop_edges"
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
   "constraints/cfr_fast_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
