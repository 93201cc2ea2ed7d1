Run 023: sign-off of both revisions
===================================

A clean clone of commit ``00c0546`` built both layouts from its sources (84 s), then ran the sign-off of
each revision side by side with ``--record``, and the project's own checks on each routed netlist. This run
signs off the base again after the changes of run 018 to its placement and power grid scripts, and signs off
the final revision for the first time. The record check was renewed by this run and was not judged in it.

.. code-block:: text

   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cfr_final: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs took 1,042 s together, most of it in the deck check (about 15 minutes each).

========================================= ========================= =========================
Figure                                    Base (``cfr``)            Final (``cfr_final``)
========================================= ========================= =========================
Cells at synthesis                        31,042                    31,763
Standard-cell area, routed (um2)          540,201                   576,272
Utilization (floorplan check)             49.7%                     53.0%
Setup slack, func, slow / typ / fast (ns) 0.538 / 2.253 / 2.613     0.673 / 2.250 / 2.612
Hold slack, func, slow / typ / fast (ns)  0.318 / 0.171 / 0.091     0.307 / 0.170 / 0.099
Setup slack, shift, slow (ns)             24.81                     24.64
Hold slack, shift, fast (ns)              0.077                     0.099
Clock skew (ns)                           0.149                     0.140
``clk`` arrival, slow / typ / fast (ns)   1.392 / 0.873 / 0.577     1.423 / 0.909 / 0.624
Power, workload run (mW)                  37.9                      31.1
Static IR drop, worse rail                1.90 mV, 0.16%            1.95 mV, 0.16%
Router violations, DRC markers, LVS       0, 0, clean               0, 0, clean
Frozen ports, pins, pin order, outline    n/a                       4 of 4 kept
========================================= ========================= =========================

The final's power is lower than the base's although it has more logic, because its wide registers load
through clock gates (run 021): the sequential and clock power fall from 18.9 and 5.7 mW to 12.8 and 4.3 mW.

The project's own checks passed on both routed netlists: the scan shift through all eight chains (base
seven chains of 503 to 504 flops on ``clk`` and 333 on ``ring_clk``, final 559 to 560 and 333), the
four-state run with no unknown control output after reset, and the utilization check (49.7% against the
base's 50% target, 53.0% against the final's 54%).

The sign-off's notes that stay open: the rtl check proves 13,113 of 13,462 compare points of the base and
14,184 of 14,632 of the final, and the rest (the generators' product bits, and in the final also the clipper's
product and output registers) rest on 20,000 random cycles (run 020). The mutants check passed both bars in
both revisions. Its survivors are those of run 019 in the base (3, 17, 92, 99, 105 in this run's draw), and in
the final the same four of the bridge and the peak detector plus mutant 94 of the generator's odd-tap clock
gate (run 025).
