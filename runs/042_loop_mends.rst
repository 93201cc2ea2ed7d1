Run 042: the loop mends in the base and releases 2.2 and 3.1
=============================================================

Five faults of the base RTL reach every revision (design review, L1 to L5). Each was shown at the ports with a
bench part that fails on the RTL before the mend, then mended at its cause in ``rtl/`` and in the final's
patches (``c0ef7b6``). The base, release 2.1's function (now release 2.2) and release 3.0's (now release 3.1)
were laid out again with their own flows. Releases 1.1 and 1.2 stay as released.

Faults and their bench parts
----------------------------

The five parts run after ``reset_write`` in the base's run ``reset_write_and_loop_edges`` and after
``clip_reset`` in ``clip_reset_and_loop_edges`` of releases 2.2 (``tests/cases/final_power``, 7.5 ns) and 3.1
(``tests/cases/final_fast``, 6.666 ns), since the sign-off plays twelve runs. On the RTL of ``3fe3472``, before
the mends, each line's run fails, with the other eleven passing; on ``c0ef7b6`` all twelve pass in each line.
The base's first errors before the mend:

.. code-block:: text

   ERROR at 167842.9 ns (core cycle 22379, ring cycle 4196): ring word 779: expected 000f, got 0007       P_IN
   ERROR at 326282.9 ns (core cycle 43504, ring cycle 8157): ring word 1358: expected 3901, got 3900     log, drop
   ERROR at 408122.9 ns (core cycle 54416, ring cycle 10203): ring word 1443: expected 2993, got 3b98   THRESHOLD
   ERROR at 461162.9 ns (core cycle 61488, ring cycle 11529): ring word 1511: expected 04e0, got 05fc   GAIN
   BENCH FAIL

The meter part reads ``THRESHOLD`` 0x4300 (17152) where 0x3E00 is due, and the pause part 0x4700 (18176) where
0x4000 (16384) is due. Releases 2.1 and 3.0 give the same kinds of line (36 and 32 errors).

======== ================================================ ======================================================
Fault    Cause                                            Mend
======== ================================================ ======================================================
L1       the strobe's clear of the input power wins over   the detector hands the loop the sum with that cycle's
         the square added in its cycle                     square (``power_total``), and the sum restarts at zero
L2       the clear of the subframe's drop count wins over  a drop in the strobe's cycle opens the new count
         a drop in that cycle
L3       sum and bounds are formed two and one cycles      the step, the final's rows that read T or G and the
         before the step from the registers of then        log's T and G are formed in the log cycle
L4       the freshness row applies whenever both channels  the row needs ``CTRL.meter_enable`` high
         hold a measurement
L5       an empty histogram gives M = 0, below the target  a subframe with ``P_IN`` zero takes no step
======== ================================================ ======================================================

The model took the two rules of L4 and L5, and it now drops a ring write to ``THRESHOLD`` or ``GAIN`` in the cycle
of a step, which it had let win. No committed case of any revision changed, release 1.2's locked ones included.

Pins
----

The first layouts of the mended base moved its pins: the pin placer orders the pins of an edge by the netlist,
and ``m_axis_tdata[0]`` went 25 um south. The final's releases take their floorplan from the base's, so release
1.1 no longer equalled its digest (``row at y 75600: 224 instances, released 213``), and a first release run of
``9025eca`` stopped at release 1.1's record check with setup +0.320 ns against the recorded +0.653 ns. The base's
floorplan now places each pin from ``flow/settings/pin_plan.tcl``, written from the base's floorplan DEF of
``397473d`` (``16ad004``). Its floorplan DEF then equals the released one outside cells and nets, and release
1.1 equals its digest again. The base, release 2.2 and release 3.1 were laid out once more with the released
pins, and their record runs were made on those layouts (``9d3bc7e``). A release run and a record run cannot be
one run (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so
the record runs came first, each in a sign-off run of its own.

Release run
-----------

A clean clone of commit ``9d3bc7e`` ran ``make signoff SIGNOFF_FLAGS=--release`` in 44 min 49 s and ended
with status 0. Every routed DEF equals the one built in the working tree, and those of releases 1.1 and 1.2 equal
run 037's:

.. code-block:: text

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfr_final: 31 passed; not applicable: rebuilt, levels, faults
   base-layers: build/final/flow/final.def equals eco/final/release_1.1_base_layers.txt (78611 instances, sha256 98525c383e030f1d)
   SIGNOFF PASS cfr_final_gain: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfr_final_power: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfr_final_fast: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each                      (each of the five)
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout   (each of the five)
   port-buffers-check: base misses, each as listed in signoff/port_buffer_misses.csv (31 FAIL lines)
   port-buffers-check: final misses, each as listed in signoff/port_buffer_misses.csv (17 FAIL lines)
   port-buffers-check: final_gain misses, each as listed in signoff/port_buffer_misses.csv (6 FAIL lines)
   port-buffers-check: final_power passes                                  (final_fast likewise)
   Verdict: EQUIVALENT (exit 0)                                            (routed netlists of 2.2 and 3.1)
   cfr: proved, 4 s                                                        (2.2 and 3.1 against 1.2's function)
   formal-equivalence-bad: the planted change in the delay line failed, as expected
   power bench: 16 runs, 0 failed; 18 planted faults, 18 seen failing    (on 2.2 and on 3.1)
   final-fast-locked-sim: 12 runs at 7.5 ns on build/final_fast/flow/final.v, 0 failed   (and on synth/cfr.v)

========================= ================== ================== ================== ================== ==================
Figure                    Base, before       Base               Release 2.1        Release 2.2        Release 3.0 / 3.1
========================= ================== ================== ================== ================== ==================
Setup, slow (ns)          +0.538             +0.284             +0.326             +0.313             +0.059 / +0.108
Hold, fast (ns)           +0.077             +0.102             +0.093             +0.078             +0.062 / +0.073
Cells at synthesis        31,042             30,835             32,636             31,789             32,446 / 32,635
Utilization               49.7%              49.5%              54.8%              53.8%              54.7% / 54.7%
Power (mW)                37.86              37.81              24.12              24.14              26.59 / 26.62
IR drop (mV)              1.90               2.14               2.22               3.12               1.94 / 1.73
Global route overflow     0                  0                  0                  0                  0 / 5
========================= ================== ================== ================== ================== ==================

The figures before come from run 037 (base, release 2.1) and run 041 (release 3.0). The base's worst setup path is
now the histogram's increment into ``u_hist0`` (``B_DIN[17]``), as in the base's earlier layouts. Release 3.1's
worst path is a register read of the ring (``u_regs.pulse_pending[1]`` to ``read_data[30]``, +0.108 ns), then the
new path from the loop's flags into the log SRAM's write data (+0.182 ns). Its five tracks of global-route overflow
lie one at each of five gcells at x 706 to 864 um, along the east side of the SRAM column, and detailed routing
clears them with no violation. Release 2.2 synthesizes to 847 fewer cells than release 2.1 (31,795 against 32,642
by the synthesis log), 63 of them the registers of the loop's decision steps 2 and 3.

Proofs of the surviving mutants
-------------------------------

The detector's output now follows ``square_valid``, so the lost-reset mutant of ``square_valid`` differs from
the RTL while the core reset is held, and its proofs failed (``square_valid: model check (peak_miter): Networks
are NOT EQUIVALENT``). Every reader of the input power shares the core reset, so the harness now compares it out
of reset, and the mutant is proved equivalent on the base (``make mutant-equivalence``), on release 1.1 as
released, and on releases 2.2 and 3.1 (``tests/survivors/model_check.sh square_valid`` and
``square_valid_fast``, after ``make_copies.py`` and ``make_fast_copies.py``). The stale mutant's edit no longer
applies, and the current draw has no such survivor, so its proof was removed. The other survivors of releases 2.2
and 3.1 are of the kinds that runs 034 and 040 answered, and were not run again here.

``make mutant-equivalence`` on ``5d7593d``, after the change of harness, ended with status 0 in 80 min (at low
priority beside other runs)::

   core_request: model check (bridge_miter_free): Networks are equivalent
   square_valid: model check (peak_miter): Networks are equivalent
   payload: model check (bridge_miter_ratio): Networks are equivalent
   odd_tap: model check (generator_miter): Networks are equivalent
   square_valid_final: model check (peak_miter): Networks are equivalent
   state_sync_core_control: model check (bridge_core_miter): Networks are equivalent
   state_sync_core_request: model check (bridge_core_miter): Networks are equivalent
   payload_free_clocks: model check (bridge_miter_free): Networks are NOT EQUIVALENT (an output was asserted)
   state_sync_core_words: model check (bridge_core_miter): Networks are NOT EQUIVALENT (an output was asserted)

The last two are the cases that must fail.

Hand-off
--------

``make -k handoff pins-check pins-check-bad handoff-check-bad`` in the same clone ended with status 0 in 25 min
56 s. Each of the five view sets was written on the parasitics of its sign-off run and held against it. The
largest difference of any view to its sign-off is 3.1 ps (release 1.1, as in run 037), 2.5 ps on release 3.1 and
2.7 ps (an input check of the shift view) on release 2.2, against 5 ps allowed. The pins of releases 1.1, 1.2,
2.2 and 3.1 equal the base's, and every planted fault of the hand-off checks fails. The tables are in the
integration notes.

Not checked
-----------

No bench run covers a drop in the strobe's cycle that turns a held decision of the final's table into a count
step, the clip count of an output in the strobe's cycle, or a write in the step's own cycle at 6.666 ns, where
the landing cannot be pinned to one cycle (the model test covers it). ``ID`` is unchanged, so a host cannot read
whether a block carries the mends.

.. image:: images/042_release_3_1.png
   :width: 560
   :alt: Routed release 3.1, SRAM column on the west edge
