Run 043: no ACLR row with the meter off, and releases 1.1 and 1.2 out of the delivery
======================================================================================

With ``CTRL.meter_enable`` low, the loop's over-the-limit and within-margin rows still read the stored channel
powers, which nothing renews while the meter is off (design review, L7). We gate both results with the meter's
enable at the decision, in ``rtl/`` and in the final's patches, and lay out the base and releases 2.2 and 3.1
again with their own flows. Releases 1.1 and 1.2 carried loop faults L1 to L5 and leave the build, the sign-off,
the hand-off and CI (L8).

Fault and mend
--------------

Decision step 0 formed ``aclr_over`` from the stored ``p_lower`` and ``p_upper`` whenever both channels had been
measured since the reset, and step 1 formed ``aclr_near`` the same way. Only the freshness row read
``meter_enable``. Step 0 now takes ``meter_enable`` into ``aclr_over`` and keeps it in a new register,
``meter_on``, which gates step 1's ``aclr_near``. Log bit 25 still says both channels were measured since the
reset, and bit 26 reads 0 while the meter is off. Clearing bit 25 as well would have changed release 1.2's locked
case ``loop_clip_and_loop_gain``, so it stays.

Two parts join the loop-edge runs (``reset_write_and_loop_edges`` of the base, ``clip_reset_and_loop_edges`` of
releases 2.2 and 3.1), so each bench keeps its twelve runs. Both start with four subframes near magnitude 12,800
with the meter on, which store both channels (21478 and 21623).

* ``meter_off_margin``: ``ACLR_LIMIT`` 24325, one eighth over the larger stored power, then twelve subframes with
  M = 150 and the meter off. T holds at 17152 on the power change, then steps down by 256 to 14336.
* ``meter_off_limit``: ``ACLR_LIMIT`` 21622, one under it, then thirteen subframes at M = ``M_TARGET`` with the
  meter off. T and G stay at 17152 and 2048. The input power falls by half, which with ``JUMP_SHIFT`` 0 is not a
  jump, so no decision holds.

On the RTL before the mend each line's run fails with 65 errors, all in the new parts, and the other eleven runs
pass. The base's first lines of each part:

.. code-block:: text

   ring word 1919: expected 3800, got 4300     THRESHOLD, meter_off_margin (14336 due, 17152 read)
   ring word 1923: expected 0960, got 0800     GAIN
   ring word 2099: expected 4300, got 5000     THRESHOLD, meter_off_limit (17152 due, 20480 read)
   log record: expected 8200, got 8600         bit 26 set

Releases 2.2 and 3.1 fail the same way (ring words 1439 and 1311, then 1619 and 1491). After the mend all twelve
runs of each bench pass in the simulator. The model gates the same two terms in both tables, and six new model
tests fail on the old model; ``StepTest.test_meter_off_drops_freshness``, which expected an ACLR step with the
meter off, now expects the CCDF step. Release 1.2's locked cases and every other committed case are unchanged.

SRAM output load
----------------

The first record run of the new base failed one item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hist0.u_macro/A_DOUT[25] 65.28 fF (at most 64)

The pin drove 222 um of wire to one repair buffer. The flow's extraction read it under the limit, and its ECO
stage skipped every SRAM pin, since the 1P SRAM's limit reads as zero in the flow. The ECO stage now holds the 2P
SRAMs' outputs to 57.6 fF, 10% under their limit, and counts them among its misses. On the base it buffered that
pin and routed two nets again, with setup and hold unchanged. Releases 2.2 and 3.1 had nothing to mend and kept
their layouts.

Releases 1.1 and 1.2
--------------------

The Makefile now takes ``REVISION`` base, ``final_power`` or ``final_fast``. The final's and release 1.2's RTL
copies under ``build/`` are the current function that releases 2.2 and 3.1 build on. ``make signoff``, ``make
handoff``, ``pins-check`` and CI cover the three delivered layouts, and CI runs 19 checks. Release 2.2's frozen
check starts from the base's floorplan. The sign-off configurations of releases 1.1 and 1.2 and the final's
released bench are removed. Their spare cells, metal change, released patches and base-layer digest stay in the
tree and run at ``8cfdc69``. The base's port buffer listing follows its new layout, and the listed-miss check
(``make port-buffers-listed-bad``) runs in CI on the base's stitched layout and in ``make signoff`` on its routed
one.

The lost-reset mutant of the final's ``square_valid`` was proved again on the final's RTL copy, which now has the
mends (``tools/mutant_equivalence.sh square_valid_final``: ``Networks are equivalent``).

Release run
-----------

A clean clone of commit ``7f7810f`` ran ``make signoff SIGNOFF_FLAGS=--release`` in 53 min 35 s, beside the CI
run below, and ended with status 0. Every routed DEF equals the one that the record runs judged.

.. code-block:: text

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfr_final_power: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfr_final_fast: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each                      (each of the three)
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout   (each of the three)
   port-buffers-check: base misses, each as listed in signoff/port_buffer_misses.csv (22 FAIL lines)
   port-buffers-listed-bad: the moved buffer failed against the listing of base, as expected
   port-buffers-check: final_power passes                                  (final_fast likewise)
   routed-equivalence: equivalent, status 0                                (routed netlists of 2.2 and 3.1)
   cfr: proved, 7 s                                                        (2.2 and 3.1 against 1.2's function)
   formal-equivalence-bad: the planted change in the delay line failed, as expected
   power bench: 16 runs, 0 failed; 18 planted faults, 18 seen failing    (on 2.2 and on 3.1)
   final-fast-locked-sim: 12 runs at 7.5 ns on build/final_fast/flow/final.v, 0 failed   (and on synth/cfr.v)

========================= ================== ================== ================== ================== ==================
Figure                    Base, run 042      Base               Release 2.2, 042   Release 2.2        Release 3.1
========================= ================== ================== ================== ================== ==================
Setup, slow (ns)          +0.284             +0.381             +0.313             +0.399             +0.108 / +0.125
Hold, worst (ns)          +0.102             +0.044             +0.078             +0.090             +0.073 / +0.079
Cells at synthesis        30,835             30,938             31,789             32,124             32,635 / 32,674
Utilization               49.5%              49.6%              53.8%              54.1%              54.7% / 54.8%
Power (mW)                37.81              38.14              24.14              24.12              26.62 / 26.73
IR drop (mV)              2.14               2.53               3.12               2.30               1.73 / 1.74
Global route overflow     0                  0                  0                  0                  5 / 0
========================= ================== ================== ================== ================== ==================

Release 3.1's column gives run 042 and then run 043. Each layout is a new placement, so the figures move by more
than the one register and its gates would explain. The base's worst hold is now a scan shift path at the fast
corner (+0.044 ns), and its worst setup path the histogram's increment into ``u_hist0`` (+0.381 ns). Release 2.2's
worst setup path is the peak detector's square (+0.399 ns), and its path from the decision into the log SRAM keeps
+0.469 ns. Release 3.1's worst is the detector's excess (+0.125 ns), and its earlier worst, the ring's register
read, and the loop's path into the log SRAM are no longer among its ten worst. Its global route ends without
overflow. The rtl check leaves 348, 448 and 441 compare points to random cycles.

CI (``.ci/run`` with an empty HOME on a clean clone of ``7f7810f``, beside the release run) ended with ``ci: 19
passed, 0 failed`` in 855 s.

Hand-off
--------

``make -k handoff pins-check pins-check-bad handoff-check-bad`` in the same clone ended with status 0 in 27 min.
Each of the three view sets was written on the parasitics of its sign-off run and held against it. The largest
difference of any view to its sign-off is 2.5 ps on an output and 2.7 ps on an input check of the base's shift view
at the slow corner, against 5 ps allowed. The pins of releases 2.2 and 3.1 equal the base's, and every planted
fault of the hand-off checks fails (22 lines ``as expected``). The tables are in the integration notes. The clock
trees of releases 2.2 and 3.1 arrive 0.11 and 0.15 ns after the base's at the slow corner (``clk`` 1.652 and
1.694 ns against 1.540 ns).

Not checked
-----------

No bench run covers a write of ``CTRL.meter_enable`` that lands between decision steps 0 and 1, where the over
result and the margin result take the enable from different cycles. The other bench gaps of run 042 stand. The
mutant proofs other than ``square_valid_final`` were not run again.

.. image:: images/043_release_2_2.png
   :width: 560
   :alt: Routed release 2.2, SRAM column on the west edge
