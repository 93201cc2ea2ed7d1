{
 "top": "cfr",
 "files": [
  "rtl/cfr_pkg.sv",
  "rtl/sram_1p_64x64.sv",
  "rtl/sram_2p_256x32.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/sample_delay.sv",
  "rtl/obs_pipe.sv",
  "rtl/peak_detector.sv",
  "rtl/pulse_allocator.sv",
  "rtl/pulse_generator.sv",
  "rtl/delay_line.sv",
  "rtl/cancel_sum.sv",
  "rtl/ccdf_histogram.sv",
  "rtl/aclr_meter.sv",
  "rtl/loop_controller.sv",
  "rtl/ring_node.sv",
  "rtl/ring_bridge.sv",
  "rtl/cfr_regs.sv",
  "rtl/cfr.sv"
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
   "tb/cells/sg13g2_slgcp_1.v",
   "tb/cfr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 3,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=peaks",
   "+test=saturation",
   "+test=ring",
   "+test=pulse_bank",
   "+test=histogram",
   "+test=loop_aclr",
   "+test=loop_steps",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=reset_write_and_loop_edges"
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
