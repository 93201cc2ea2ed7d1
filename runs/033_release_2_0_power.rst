Run 033: release 2.0, from 31.5 to 24.3 mW
===========================================

Release 2.0 takes release 1.2's RTL with ``eco/final_power/rtl.patch`` and lays it out anew with its own
stages (``make REVISION=final_power``). The sign-off of that layout at commit ``16c9a46``
(``signoff run signoff/cfr_final_power.toml --record``) gave SIGNOFF PASS with 24.26 mW on the workload run,
23% under release 1.2's 31.52 mW and 4.0 mW under the release's 28.3 mW::

    SIGNOFF PASS cfr_final_power: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=32636 power_mw=24.257 setup_slack_ns=0.28103 hold_slack_ns=0.068677 free_utilization_pct=54.711

Each change, measured
---------------------

Every step of the RTL, applied in order, was laid out with the committed flow of release 2.0 and its power
taken by the sign-off's power check (``--only power,slack``) on the routed layout. Layouts of the same RTL
differ by about 0.05 mW from run to run.

==== ==================================================== ========= =========== ========= ==============
Step Change                                               Power mW  Saving mW   Setup ns  Expected mW
==== ==================================================== ========= =========== ========= ==============
0    release 1.2's RTL with the 2.0 flow                  31.433                0.314
1    histogram gates                                      30.245    1.188       0.346     1.0
2    register file gates                                  29.495    0.750       0.295     0.5
3    loop controller gate                                 29.341    0.154       0.309     0.18
4    generators' control gates                            28.970    0.371       0.318     0.24
5    dropped count, delay-line address, warm-up gates     28.854    0.116       0.250     0.09
6-8  clipper, meter and detector holds                    24.298    4.556       0.272     3.5 to 4.2
9    write-history gate only for a valid read stage       24.257    0.041       0.281
==== ==================================================== ========= =========== ========= ==============

The gates saved more than the estimates, because the leaf cells of the clock tree behind each gate stop with
it. Steps 6 and 7 did not lay out on their own: synthesis of step 6 gave the core reset synchronizer a second
load ahead of the test-mode mux, which the reset tree stage refuses, and the tree builder stopped with an
error on step 7. Their savings are therefore measured together with step 8. Neither netlist is a release,
and release 2.0's netlist passes both stages, but the two stages are fragile against synthesis giving another
structure.

Layout measures
---------------

On release 1.2's RTL, one measure at a time and then together (sign-off power of each routed layout):

=============================================================== ========= ===============
Layout                                                          Power mW  Setup / hold ns
=============================================================== ========= ===============
fresh layout of release 1.2's RTL with the final's flow         32.049    0.688 / 0.065
register trees of inverters, ``sg13g2_buf_16`` root             31.268    0.728 / 0.070
gates moved to their sinks' centre, no copies                   31.374    0.637 / 0.092
gate copies beyond 300 um, 16 registers at least                31.145    0.576 / 0.059
gate copies beyond 150 um, 8 registers at least                 31.549    0.612 / 0.060
power recovery, 0.40 ns flow margin                             31.086    0.314 / 0.065
all chosen                                                      30.996    0.268 / 0.062
=============================================================== ========= ===============

Only the inverter trees save clearly more than the noise. With net weights of 1 + 4 x toggles, global routing
of the 2.0 netlist ended one track over the adjusted capacity on one Metal2 edge at (835, 446) um, among the
detector's nets. With 1 + 2 x toggles it ends at zero (``grt_summary.rpt``), for the figures above.

Breakdown before and after
--------------------------

From ``flow/power_breakdown.py`` on run 031 (release 1.2) and on this run, in mW.

======================================== ========= =========
Kind                                     1.2       2.0
======================================== ========= =========
SRAMs                                    8.814     8.815
Register clock pins (estimate)           7.839     4.446
Other internal power                     5.399     3.947
Switching                                4.841     3.288
Clock tree                               4.620     3.755
Leakage                                  0.007     0.007
Total                                    31.520    24.257
======================================== ========= =========

=================== ========= =========
Unit                1.2       2.0
=================== ========= =========
``u_peak_detector`` 3.929     2.108
``u_meter``         3.305     2.402
``u_clipper``       2.711     1.354
``u_histogram``     1.922     0.917
``u_obs_pipe``      1.627     1.339
``u_regs``          0.563     0.030
``u_gen[0]``        0.455     0.305
``u_gen[1]``        0.249     0.075
``u_loop``          0.330     0.160
``u_allocator``     0.211     0.094
ports               0.654     0.851
SRAMs               8.814     8.815
clock tree          4.620     3.755
=================== ========= =========

The ungated part of the core clock tree fell from 2.79 to 2.06 mW, with 300 sinks in place of 785, and 291
registers stay on the free clock (776 in release 1.2): the observation bus pipeline, the ring bridge, the input
register, the histogram's valid bits and the synchronizers. The port row rose by 0.2 mW, as the port stage sized
the input buffers for their loads at the slow corner, while sign-off prices them at the typical one.

Worst paths through the new gates
---------------------------------

Every gate's enable comes from registers. ``flow/gate_paths.py`` takes the worst clock-gating check of each new
gate and copy from the sign-off's tables: setup at the slow corner, hold at the fast one.

.. code-block:: text

   Gate                                           Setup slow from                                     Hold fast from
   u_peak_detector.u_candidate_gate                    2.282 se                                           0.766 u_peak_detector.rising4
   u_histogram.u_input_gate                            2.638 se                                           0.751 u_histogram.clear_busy
   u_allocator.u_subframe_gate                         2.714 se                                           0.698 u_loop.strobe_q
   u_peak_detector.u_ratio_gate                        2.797 se                                           0.875 u_peak_detector.peak5
   u_meter.u_mixer_gate                                3.006 u_loop.state[0]                              0.452 u_meter.sample_valid
   u_histogram.u_read1_gate                            6.044 u_histogram.read_pending1                    0.282 u_histogram.read_pending1
   36 new gates and copies; worst setup 2.282 ns, worst hold 0.282 ns

The worst setup path of the block is elsewhere (0.281 ns, at the slow corner). Hold is met in both modes at
every corner, the scan shift's worst at +0.069 ns (fast), up from +0.041 ns in release 1.2.

What failed on the way
----------------------

* The reset tree stage refused 2.0's netlist, in which synthesis feeds the ring reset's test-mode mux with both
  resets inverted. The stage now takes such a mux (commit ``cbb9b67``), and release 1.1's rebuilt reset stage
  gave the same DEF, so its base layers still equal the digest.
* The power-intent check of the extra bench found the histogram's write-history gate open for an empty read
  stage, which the RTL then fixed (step 9).
* The equivalence checker left 13 product bits of the detector's ratio undecided in 30 minutes when the routed
  netlist was compared with the RTL straight. It proves the placed netlist equal to the RTL (11 s) and the
  routed one equal to the placed one (9 s), and ``make signoff`` runs both (``routed-equivalence``).
