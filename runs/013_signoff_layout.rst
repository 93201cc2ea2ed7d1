Run 013: sign-off of the routed layout, layout and timing groups
================================================================

Sign-off ran three times on the routed design, each with
``signoff run signoff/cfr.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna
--out build/signoff_layout``. The function, logic, power, drop and deck checks were not run.

First run
---------

Placement, grid, macros, antenna, routing and clocks passed. Two groups failed:

* ``electrical/port_buffers``: 140 ports met logic with no buffer between, ``obs_in_data`` and the sample
  and ring buses among them. No stage had buffered the ports.
* ``slack/hold/shift`` at all three corners, worst -0.419 ns at the slow one, 50 endpoints, all on the ring
  bridge: ``request_toggle`` into ``u_request_sync.meta``, and the payload registers into ``core_address``
  and ``core_write_data``. In scan shift both clocks have a 40 ns period on one edge and the constraints
  time the paths between them, so a path launched by ``ring_clk`` (0.59 ns of tree) and caught by ``clk``
  (1.53 ns) misses hold by about the difference. In functional mode these paths have no hold check.

The stitch stage now buffers every port that switches, and the clock tree stage delays the root of
``ring_clk`` until its registers' mean latency reaches that of ``clk`` (seven buffers, run 011).

Second run
----------

Slack passed in both modes at all corners. Electrical failed on one pin: ``u_hist1.u_macro/B_ADDR[1]``
had a slew of 0.659 ns at the slow corner against the SRAM's limit of 0.595 ns. The flow's own extraction
had put it at the limit, 0.60 ns, and its repairs had aimed at the placement's estimate. Global route now
ends with a repair of slew at a margin of 20% and of hold at 0.05 ns on the global routes, then routes the
touched nets again (run 012).

Third run
---------

All eight groups passed (``SIGNOFF PARTIAL``, since the others were not run).

================================ =========================================================
Figure                           Value
================================ =========================================================
Setup slack, slow                0.623 ns, a multiplier of ``u_gen[1]`` into ``product_ii``
Hold slack, fast                 0.066 ns, ``ring_in_data[15]`` into the ring node's first stage
Hold slack, slow                 0.273 ns
Scan shift setup / hold, fast    27.7 / 0.066 ns
Clock skew (sign-off's figure)   0.153 ns
Port register skew               0.083 ns (limit 0.5 ns with macros)
Clock slew at registers, typical 61 ps (limit 150 ps)
Worst slew                       ``u_hist1.u_macro/B_ADDR[1]``, 0.560 ns of 0.595 ns
Router violations                0
Antenna violations               0 nets
Wire length                      2.00 m on Metal2 to Metal5, 279,125 vias
Utilisation (cells and macros)   57.0% of the core
================================ =========================================================

The flow reports the 1P SRAM's output pins over their load limit, since the Liberty states it as
6.4e-14 in a library of picofarads. Sign-off reads 64 fF there, and the worst of these pins carries
43.5 fF.
