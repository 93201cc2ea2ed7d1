Run 040: mutants of release 3.0's changed modules
==================================================

Release 3.0 changes three modules of release 2.0: the polar clipper (the shift by the threshold's leading zeros
now follows the ``held5`` register), the peak detector (the ratio is clamped as stage 6 stores it) and the ACLR
meter (the mixer's product stage keeps bits 23 to 7 and a borrow, and the energy clears in the dump cycle). The
sign-off's own draw on release 3.0 left the same survivors as release 2.0, none of them in these modules, so
this record draws mutants in the three modules alone, until every changed line has mutants on it, and answers
every survivor.

How the mutants were drawn
--------------------------

The sign-off's mutants check has no option that aims a draw at a module, but it simulates a module named in
``[[mutants.keep]]`` with no mutant inside. A copy of release 3.0's configuration (``signoff/cfr_final_fast.toml``),
``tests/survivors/cfr_final_fast_changed.toml``, keeps the 15 unchanged modules, so that a draw of 30 plus 20 falls on the three changed
modules and on ``cfr``'s own logic, which the check does not let a configuration keep ("cannot name the top").
Seven draws were made, the check's own and ``--seed 2`` to ``--seed 7``. Each is judged by release 1.2's locked
bench with release 3.0's cases, as in the sign-off. The first draw also kept ``sync_2ff`` and failed that item, since the check found no instance of it. The
later draws leave it out. The first draw's control group missed
its bar (12 of 20 caught), because a control group drawn from these modules is mostly clock-gate enables and resets,
which the locked bench cannot see. The other six passed both bars. These draws are no sign-off, and the sign-off's
own draw over all modules stands as it was.

=================== ========= ======== ========== ================
Module              Mutants   Caught   Survived   Proved by the
                                                  check
=================== ========= ======== ========== ================
``aclr_meter``      145       128      17         0
``peak_detector``   83        70       12         1
``polar_clipper``   90        81       8          1
``cfr``             34        29       5          0
=================== ========= ======== ========== ================

The two that the check itself proved equivalent are ``over4`` stuck at 1 as the load condition of ``shift5``
(draw 4, 94) and a lost reset of ``rising4`` (draw 5, 2).

Changed lines
-------------

A mutant counts for a changed line when the check names that line, or names a register that the line loads
(the check gives a register's own mutants the line of its ``always_ff``). The draws reached 11 of the 22 changed
lines of logic. For each of the other 11, and on four of the drawn lines as well, mutants were made by hand in
the check's style (a bit stuck or inverted, a condition stuck) and run on the locked bench with release 3.0's cases
in the simulator (four-state, 12 runs).

======================================================= ======================= ===========================
Changed line                                            Drawn mutants           Mutants by hand
======================================================= ======================= ===========================
clipper ``shift5 <= 4'd0`` (reset)                                              ``h_shift5_reset``: survived
clipper ``if (over4) shift5 <= shift4``                 4/94 proved, 6/107      ``h_shift5_load``: caught
                                                        caught
clipper ``held5`` from the products                                             ``h_held5_low``: caught,
                                                                                ``h_held5_top``: survived
clipper ``held5`` from ``held4`` (passing sample)                               ``h_held5_pass``: caught,
                                                                                ``h_held5_pad``: survived
clipper ``magnitude_i``                                 3/16 caught
clipper ``magnitude_q``                                                         ``h_magnitude_q``: caught
clipper ``clipped_i``                                                           ``h_clipped_i``: caught
clipper ``clipped_q``                                   1/8, 5/22 caught
clipper ``sample_out``                                  6/20 caught             ``h_sample_out``: caught
detector ``scale_product = ratio6 * gain6``             6/16 caught             ``h_scale_product``: caught
detector ``ratio6`` clamp                               2/18, 5/25, 4/19        ``h_ratio_clamp``,
                                                        caught                  ``h_ratio_clamp_value``:
                                                                                caught
meter ``product_common``                                                        ``h_product_common``: caught
meter ``product_i``, ``product_q``                      1/17, 3/2, 3/5, 6/22
                                                        caught
meter ``borrow_i``                                                              ``h_borrow_i``: caught
meter ``borrow_q``                                      4/26 caught
meter ``sum_i``                                                                 ``h_sum_i``: caught
meter ``sum_q``                                         3/6, 4/23, 7/29 caught
meter ``shifted_i``                                                             ``h_shifted_i``: caught
meter ``shifted_q``                                                             ``h_shifted_q``: caught
meter ``energy``                                        6/23, 6/24 caught       ``h_energy_clear``: caught,
                                                                                ``h_energy_constant``:
                                                                                survived
======================================================= ======================= ===========================

Every drawn mutant on a changed line was caught or proved by the check. Four of the 19 made by hand survive
the locked bench, and all four are answered below.

Results
-------

Each survivor was made in a copy of release 3.0's RTL, ``build/survivors_fast/rtl/<name>``, by
``tests/survivors/make_fast_copies.py``, with the edit that the check names at its source line. A lost reset
moves the register into a clocked block with no clear. "Bench" is ``tests/power/run.sh --no-bad`` in the
simulator (four-state) with its 16 runs as they stand now, release 3.0 in lockstep with release 1.2. "Formal"
is ``tests/formal/run.sh`` on the mutated module against release 1.2's RTL, An earlier run of the same check, read here and not
repeated, proved release 3.0's unmutated modules (``polar_clipper`` 57 s, ``peak_detector`` 78 s,
``aclr_meter`` 51 s).

Most survivors in these modules are clock-gate enables and lost resets, which the locked bench cannot see,
because a gate opened too often changes no output. The extra bench's gated-group check sees them:

.. list-table::
   :header-rows: 1
   :widths: 12 40 40

   * - Draw/number
     - Change
     - Answer
   * - 1/100, 2/91, 3/13, 3/90, 2/101, 6/101
     - the detector's candidate, ratio, scale or excess gate opens without its peak or sample term
     - caught by the gated-group check (``u_peak_detector.u_excess_gate``, ``u_scale_gate``,
       ``u_ratio_gate``, ``u_candidate_gate``), 2 to 14 runs fail
   * - 1/101, 3/97, 7/19, 6/2
     - the meter's square or dump gate open in every active cycle
     - caught by the gated-group check (``u_meter.u_square_gate``, ``u_dump_gate``), all runs fail
   * - 2/97, 3/11
     - ``meter_active`` true without a strobe in flight, or inverted in its strobe term
     - caught by the gated-group check (``u_meter.u_clock_gate``), all runs fail
   * - 1/102, 5/102, 7/24, 6/93
     - the clipper's square, product or normalize gate open with no square step or sample
     - caught by the gated-group check (``u_clipper.u_square_gate``, ``u_product_gate``,
       ``u_normalize_gate``), all runs fail
   * - 1/20
     - ``u_meter.strobe_delay`` never reset
     - caught by the gated-group check: the meter's clock gate is enabled by the unknown power-up value
       (``x``) in the fifth to eighth cycle of the reset, all runs fail
   * - 1/99
     - ``u_clipper.square_busy`` never reset
     - caught by the gated-group check (``u_clipper.u_product_gate`` enabled ``x``), all runs fail. By the RTL (not
       simulated), a power-up value of 1 would also run a square of an uncleared product after the reset and
       load a wrong C\ :sup:`2`
   * - 2/109, 5/103
     - ``u_meter.sample_valid`` never reset
     - caught in ``test_mode`` by the gated-group check (``u_meter.u_mixer_gate``), since the meter's clock is
       stopped during the reset
   * - 6/96
     - ``u_meter.dump_ready`` never reset
     - caught by the gated-group check (``u_meter.u_dump_gate`` enabled ``x``), all runs fail
   * - 2/27, 6/13, 7/23
     - a gate's test enable inverted or held at 1, so the gate is open while ``scan_en`` is low
     - new test-enable check, all runs fail (below)
   * - 4/8
     - the clipper's leading-zero count of C reads 11 for any ``CLIP_T`` below 16
     - new run ``clip_small`` fails through lockstep (below)
   * - 7/97
     - ``u_meter.lower_valid`` stuck at 1
     - new run ``meter_late`` fails through the specification and lockstep (below); formal FAILED at the meter's
       port in cycle 0

The others pass every run of the extra bench and are proved or argued equivalent:

.. list-table::
   :header-rows: 1
   :widths: 14 36 40

   * - Draw/number
     - Change
     - Formal and answer
   * - 1/104, 3/94
     - the meter's power gate without its reset term
     - proved (42 s, 38 s)
   * - 4/99, 5/24
     - the meter's phase and upper-power gates without their reset terms
     - proved (39 s, 34 s)
   * - 1/109
     - the detector's magnitude gate without its reset term
     - proved (62 s)
   * - 5/94
     - the clipper's square gate without its reset term
     - proved (40 s)
   * - 3/25, 6/100, 7/8
     - ``hi2``, ``peak7`` and ``peak6`` of the detector never reset
     - proved (50 s, 53 s, 56 s), and argued below
   * - 1/94
     - ``u_peak_detector.square_valid`` never reset
     - proved by a model check (below)
   * - 2/4
     - ``sat16`` bound 32767 read as 32766 for ``exc_q``
     - proved (55 s). For 32767 both bounds give 0x7FFF, so the function is the same for every input
   * - ``h_shift5_reset``
     - ``shift5`` resets to 1
     - proved (36 s)
   * - ``h_held5_pad``
     - bit 15 of ``held5`` set for a passing sample
     - proved (42 s)
   * - ``h_held5_top``
     - bit 23 of the Q product left out of ``held5``
     - undecided (300 s, the induction fails on ``sample_out``, no difference in 8 steps). Argued below
   * - ``h_energy_constant``
     - the energy clears to 1 instead of 0
     - undecided (300 s, no difference in 27 steps). Argued below, with an exhaustive check

The reset terms of the gates are there for the simulator, which applies an asynchronous clear only on an edge
while a gate may never pass one. Every register behind these gates has an asynchronous clear, so the gate's
reset term changes nothing in the circuit, and the formal check proved all six.

New tests
---------

Three kinds of survivor had neither a failing run nor a proof, and each got a test in the extra bench. The
changes are in ``tests/power``. Every run, old and new, passes on release 3.0 (``build/final_fast/rtl``) and on
release 2.0 (``build/final_power/rtl``), and each new check was seen to fail on a planted fault.

The gated-group rows watch a gate's enable pin, so a gate held open by its test enable went unseen. The module
that ``gate_table.svh`` binds into every clock gate now also checks that the gate's test enable equals
``scan_en`` at every edge of its clock. Mutant 2/27 fails every run with ``gated group:
power_tb.dut.u_meter.u_square_gate.u_gate_instance test enable (1) while scan_en is 0``, and 6/13 and 7/23
likewise. The planted fault ``square_test_enable`` inverts that gate's test enable in the release under test
and fails ``log_read`` with 5 error lines.

Neither bench caught mutant 4/8, which changes the leading-zero count only for C below 16. The new run ``clip_small`` turns the clipper on
at 14 thresholds from 1 to 20000, sends 48 samples of every size and sign quadrant at each and checks every output
magnitude against ``CLIP_T``, besides the lockstep compare. Mutant 4/8 fails it through lockstep at core cycle
1720, and the planted fault ``clip_shift_bit4`` (the same edit in release 1.2's RTL) fails it likewise.

Both benches passed mutant 7/97. A ``lower_valid`` stuck at 1 shows only while the upper channel has been
stored and the lower one not, which happens when the meter is turned on after the first strobe. The new run ``meter_late`` turns the meter on after the first
strobe. The channel still alternates there, so the next store goes to the upper channel, and the log record of
that decision must have its ACLR valid flag clear. After the next strobe both channels are stored and the flag
must be set. Mutant 7/97 fails it (``log record 1 reads 40008003cb000001``, flag set) and through the lockstep
compare of the ring reply. The planted fault ``lower_valid_at_reset`` in release 1.2's RTL fails it through the
specification.

Lost resets and equivalent edits
--------------------------------

``hi2``, ``peak6`` and ``peak7`` sit in the detector's magnitude pipeline, whose gate is open while the reset is
held. Each takes a register that the reset clears (``hi_next`` from ``abs_i1`` and ``abs_q1``, ``peak5``,
``peak6``), so it is at its reset value from the second edge of the reset, and the interface specification
(Resets) holds the reset for at least four cycles. ``square_valid`` takes ``se``, which ``cfr``'s input
register clears with the same reset. Run 025's harness (``tools/mutants/peak_side.sv`` and ``peak_miter.sv``,
the detector behind ``cfr``'s reset synchronizer and input register) proved it on release 3.0's detector
(``tests/survivors/model_check.sh square_valid_fast``, equivalent in 174 s, 1629 latches).

``h_held5_top`` leaves out bit 23 of the Q product. The magnitude keeps 15 bits of ``held5[33:17] >> shift5``, so
that bit reaches the output only with a shift of 2 or more. C is below 2\ :sup:`16-shift` by the definition of the
shift, and a clipped component stays at or below C, since the table never reads high. A product with bit 23 set
would give a magnitude of at least 2\ :sup:`16-shift`, so the bit is 0 for every clipped sample. This rests on the
table's bound, which no proof here covers.

``h_energy_constant`` adds 1 to each dump's energy, which reaches the power sum only through ``energy[32:12]``,
so it shows only when I\ :sup:`2` + Q\ :sup:`2` is 4095 modulo 4096. A sum of two squares is never 3 modulo 4,
and an exhaustive check over all residues modulo 4096 found no pair whose squares add up to 4095. The mutant is
equivalent for every input.

What stays open
---------------

* ``h_held5_top`` rests on the argument above. The formal check was undecided in 300 s.
* The lost resets of ``strobe_delay``, ``square_busy``, ``sample_valid`` and ``dump_ready`` are caught only
  through the unknown power-up value in the four-state simulator. In Verilator, which starts from zeros, they pass.
* The five survivors in ``cfr``'s own logic (1/103 and 5/4, the warm-up count's load condition; 4/90, the
  warm-up count's hold value; 6/12, the delay line's ``reset_pending_n`` stuck at 1; 6/95, the output gate's
  reset term inverted) are outside the three changed modules, which did not change in release 3.0, and were not
  answered here.
* The formal proofs start from zeros with ``test_mode`` and ``scan_en`` low. Test mode and a reset shorter than
  four cycles are not covered by them.
* The sign-off's mutants check does not run the extra bench, so a draw that reaches these mutants still lists
  them as survivors.
* The first draw's control bar (12 of 20) was missed only in this aimed draw.

Commands and run times
----------------------

All from the project's root. Times are wall clock on a shared machine.

.. code-block:: text

   signoff run tests/survivors/cfr_final_fast_changed.toml --only mutants -j 4 --out build/mutants_fast/draw1
       123 s in the check, 2 min 4 s in all
   signoff run tests/survivors/cfr_final_fast_changed.toml --only mutants -j 3 --seed N --out build/mutants_fast/drawN
       N = 2 to 7: 154, 143, 118, 144, 178 and 120 s
   python3 tests/survivors/make_fast_copies.py
       56 copies in build/survivors_fast/rtl: 36 survivors of the three modules (5/103 is the edit of 2/109), one of cfr, 19 by hand
   locked bench with release 3.0's cases on a copy (the runs of final-fast-bench-sim, one thread)
       13 to 22 s for each copy, 12 runs
   tests/power/run.sh --no-bad --rtl build/survivors_fast/rtl/NAME --reference build/final_gain/rtl --out build/survivors_fast/bench/NAME
       11 to 17 s for each copy with the 16 runs, 11 min 50 s for 55 copies one after the other
   FORMAL_JOBS=1 FORMAL_MODULES=MODULE tests/formal/run.sh build/survivors_fast/rtl/NAME build/final_gain/rtl build/survivors_fast/formal/NAME
       34 to 62 s for each proof, 300 s for the two undecided, four side by side
   tests/survivors/model_check.sh square_valid_fast
       3 min 35 s
   tests/power/run.sh --rtl build/final_fast/rtl --reference build/final_gain/rtl
       30 s: 16 runs, 0 failed; 18 planted faults, 18 seen failing
   tests/power/run.sh
       26 s on release 2.0: 16 runs, 0 failed; 18 planted faults, 18 seen failing
