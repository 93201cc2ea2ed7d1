Run 034: surviving mutants of release 2.0
=========================================

The sign-off's mutants check runs release 1.2's locked bench on release 2.0's RTL (``build/final_power/rtl``).
Its own draw left seven survivors (28 of 30 caught over all modules, 15 of 20 in control logic). A second draw
with ``--seed 2`` left six (27 of 30 and 17 of 20), so both draws pass their bars. This record answers all 13
with the extra bench of release 2.0 (``tests/power``), the sequential check against release 1.2
(``tests/formal``) and, for the lost resets, a model check or a written argument.

Each mutant was made by hand in a copy of the RTL, ``build/survivors/rtl/d<draw>_<number>``, by
``tests/survivors/make_copies.py``. The edit is the one that the check names at its source line. Where the
check mutates one instance (``u_gen[1]``, ``u_core_state_sync``, ``u_ring_reset``), the copy adds a parameter that
only that instance takes. For the generator and the 1P SRAM wrapper the parameter defaults to the mutant, so that
the formal check of the module alone sees it, and ``cfr`` clears it for the other instances. A lost reset moves
the register into a clocked block with no clear, or clears it from ``rst_n || 1``, as the check's mutated netlist
does.

Results
-------

"Bench" is ``tests/power/run.sh --no-bad`` in the simulator (four-state), with the runs as they stand now. "Formal" is ``tests/formal/run.sh`` on the mutated module against release 1.2's RTL, from registers at
zero with ``test_mode`` and ``scan_en`` low.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - Draw
     - Number
     - Change
     - Bench and formal
     - Answer
   * - 1
     - 3
     - ``u_ring_bridge.core_request`` never reset
     - bench passes; formal proved (3 s)
     - proved equivalent, and argued for test mode and any power-up state (below)
   * - 1
     - 18
     - ``u_core_state_sync.meta`` inverted, so the bridge is reset by a ring reset alone
     - bench passed before the new test; formal FAILED at the bridge's ports (``ring_busy`` in step 59)
     - new run ``ring_reset_slow`` (lockstep at ``m_axis``, 90 ns core clock); not seen at the specified clocks, listed below
   * - 1
     - 92
     - bridge payload loads in every ring cycle
     - ``test_mode``, ``bridge_address_slow`` and ``ring_reset_slow`` fail (lockstep); formal proved at the clock ratio (49 s)
     - caught by ``test_mode``; proved equivalent with ``test_mode`` low at the specified clock ratio
   * - 1
     - 94
     - ``u_gen[1]`` ``access_done`` never reset
     - bench passes; formal FAILED at the generator's ports (``ram_enable``, cycle 5) with a one-cycle reset
     - argued equivalent within the specification (below)
   * - 1
     - 97
     - ``u_gen[1]`` odd-tap gate opens at every tap take
     - ``pulse_load``, ``log_traffic``, ``workload`` and ``test_mode`` fail (gated group); formal undecided (300 s)
     - caught by the gated-group check (``u_gen[1].u_generator.u_odd_gate``)
   * - 1
     - 100
     - ``sweep_clear_valid`` left out of the bank gate's enable
     - all 14 runs fail (power intent, ``u_hist0`` port B); formal FAILED (``hist0_b_enable``, cycle 260)
     - caught by the power-intent check
   * - 1
     - 103
     - ``u_peak_detector.square_valid`` never reset
     - bench passes; formal undecided (300 s)
     - proved equivalent by a model check, and argued for test mode and any power-up state (below)
   * - 2
     - 14
     - ``sat16`` bound 32767 read as 32766 for ``exc_q``
     - bench passes; formal proved (68 s)
     - proved equivalent, for every input
   * - 2
     - 19
     - ``u_gen[1]`` pulse SRAM read enable held high, so a write also reads
     - bench passed before the new test; formal undecided (the proof model fails on ``A_REN``)
     - new read and write check of the power-intent monitor, 9 runs fail
   * - 2
     - 31
     - ``u_gen[1]`` pulse SRAM enabled in every cycle
     - all 14 runs fail (power intent); formal FAILED (``ram_enable``, cycle 2)
     - caught by the power-intent check
   * - 2
     - 97
     - the bridge's ring half ignores ``test_mode``
     - ``test_mode`` fails (lockstep); formal proved (``test_mode`` held low)
     - caught by ``test_mode``
   * - 2
     - 104
     - bridge request words load in every core cycle
     - ``test_mode`` fails (lockstep); formal FAILED (``core_address``, step 73)
     - caught by ``test_mode``
   * - 2
     - 106
     - ``u_ring_reset`` holds the ring in reset in test mode
     - ``test_mode`` fails (lockstep, ring outputs); formal of ``cfr`` proved (``test_mode`` held low)
     - caught by ``test_mode``

The same formal check on the unmutated release 2.0 proved each module that it was run on: ``ring_bridge`` (with
``--all``, 4 s), ``pulse_generator`` (10 s), ``ccdf_histogram`` (27 s), ``peak_detector`` (69 s),
``sram_1p_64x64`` (with ``--all``, 2 s) and ``cfr`` (7 s).

New tests
---------

Two mutants had neither a failing run nor a proof, and each got a test in the extra bench.

Mutant 19 of the second draw keeps the pulse SRAM's read enable high during a ring write. The macro then reads
through, a read that nobody asked for, and the monitor only looked at the macro enables. The power-intent monitor
now also checks each enabled port's operation: its read enable only with a read requester, its write enable only
with a write requester (``power_intent.sv``, ``power_hooks.svh``). On the mutant it fails 9 of the 14 runs with
``power intent: u_gen[1].u_pulse reads (read enable 1) with no read requester``. The planted fault
``read_in_write`` ties the read enable of both 1P wrappers high in the release under test and fails ``log_read``
with 6 error lines from the log SRAM.

Mutant 18 of the first draw resets the whole bridge on a ring reset alone, which the interface specification
(Resets) keeps for both resets together. The new run ``ring_reset`` sends register and tap writes, then writes of
``CLIP_T`` with the clipper on, each followed by a ring reset alone that moves across the frame's entry,
decision and execution, with ``test_mode`` low. At 7.5 ns it checks that every read-back value is the old or the
new one and that both occur (21 of 32 writes landed). The mutant passes it, because at the specified clocks the
core takes the request two or more core cycles before the ring reset reaches the bridge's core half. The same
run with a 90 ns core clock (``ring_reset_slow``, lockstep only, as ``bridge_address_slow``) lets the ring reset
win, so the mutant loses a ``CLIP_T`` write that release 1.2 executes, and ``m_axis`` differs (30 lockstep error
lines, first at core cycle 1545). At 45 ns it still passed, so the longer period is needed. The planted fault
``ring_reset_alone`` (the bridge's ring half reset from ``ring_rst_n`` alone, in release 1.2's RTL) fails
``ring_reset_slow`` through lockstep.

Lost resets
-----------

The three lost resets pass every run. For each, the register's input is at its reset value for as long as the
reset is held, and the interface specification (Resets) holds each reset for at least four cycles of its clock,
so the register takes that value at the first clock edge inside the reset. They can differ only between the
assertion and that edge, and there nothing reads them:

* ``core_request`` (draw 1, 3) takes ``new_request && core_ready``, which is 0 while the bridge's core half is in
  reset (``request_synced`` and ``request_seen`` cleared, ``core_side_pending_n`` low). In normal mode the
  synchronizer's pending output falls a cycle before the clear, so the register is already 0 when the clear
  comes. In test mode the register file and the bridge's core half take the same raw ``rst_n``, so the register
  file is held in reset while the mutant's request stands. The formal check proved the bridge (3 s), and run
  019's harness (``tools/mutants/bridge_miter_free.sv``, both clocks free) proved it again on release 2.0's RTL
  (``tests/survivors/model_check.sh core_request``, equivalent in 0.06 s, 747 latches).
* ``access_done`` (draw 1, 94) takes ``access_pending``, which the reset clears, and its gate is open while
  ``rst_n`` is low. It is read by the generator's grant, which also needs ``reset_pending_n`` (low whenever
  ``rst_n`` is), and by the register file's ``pulse_done = |(pulse_pending & access_done)``, whose
  ``pulse_pending`` the same reset clears. The formal check of the generator alone fails, and its trace shows
  why: the raw reset is low for one cycle, so ``rst_n`` is low in a cycle in which ``reset_pending_n`` is already
  high again, and ``access_request`` is high in it. The specification excludes the first and the register file
  the second. No proof covers this mutant inside ``cfr``.
* ``square_valid`` (draw 1, 103) takes ``se``, which ``cfr``'s input register clears with the same core reset,
  and it only opens the power-sum gate, whose register the same reset holds. The module check leaves ``se``
  free during the reset and was undecided. Run 025's harness (``tools/mutants/peak_side.sv`` and
  ``peak_miter.sv``, the peak detector behind ``cfr``'s reset synchronizer and input register) proved it on
  release 2.0's peak detector (``model_check.sh square_valid``, equivalent in 189 s, 1633 latches).

A random power-up state does not show them either. Verilator builds start every register at zero, and a run
takes ``+verilator+rand+reset+2 +verilator+seed+N`` to start from random register and memory values. That this
randomizes was checked on a small model, whose unreset register read 0 by default and other values for seeds
5 and 6. Every run but the two slow ones passed from random starts with seeds 1 to 3 on release 2.0 and on
mutants 3, 94 and 103 (36 runs each).

Mutant 14 of the second draw changes ``value > 32767`` to ``value > 32766``. For 32767 both give 0x7FFF, so the
function is the same for every input, and the formal check proved the peak detector.

What stays open
---------------

* Mutant 18 of the first draw is seen only with the core clock at 90 ns, outside the specified clocks, and only
  through the lockstep compare. At 7.5 ns no failing input was found, as in runs 019, 025 and 026.
* Mutant 92 of the first draw is seen only in test mode and at slow core clocks, as the extra bench's Limits
  section says. The formal proof holds only with ``test_mode`` low and at the specified clock ratio.
* Mutants 97 and 106 of the second draw differ only with ``test_mode`` high, so the formal proofs of them say
  nothing. The ``test_mode`` run catches both.
* The lost resets rest on the argument above and, for 3 and 103, on model checks from a start of zeros with
  ``test_mode`` low. Mutant 94 has no proof inside ``cfr``. Test mode and a reset shorter than the specification's
  four cycles are not covered by any proof.
* The first draw's mutant 97 and the second draw's 19 were undecided in the formal check. Both are caught by the
  bench.
* The checks of ``ring_reset`` at 7.5 ns (old or new value, both seen) were seen failing only on a fault that
  is not theirs: with ``late_ring_header`` planted in release 1.2 the run fails through the specification (30
  lines, a word that did not leave after 12 cycles, then missing replies). ``ring_reset_alone`` and
  ``no_reset_abort`` pass it. Only ``ring_reset_slow`` has a planted fault of its own in the runner.
* The sign-off's mutants check does not run the extra bench, so its lists still show all 13 as survivors.

Commands and run times
----------------------

All from the project's root. Times are wall clock on a shared machine.

.. code-block:: text

   signoff run signoff/cfr_final_power.toml --only mutants --seed 2 -j 4 --out build/survivors/seed2
       204 s in the check, 3 min 25 s in all
   python3 tests/survivors/make_copies.py
       13 copies in build/survivors/rtl
   tests/power/run.sh --no-bad --rtl build/survivors/rtl/NAME --out build/survivors/bench/NAME
       11 to 22 s for each copy, 14 runs
   tests/survivors/formal_all.sh
       the formal check of 10 mutated modules and 6 unmutated ones, four side by side, 8 min 26 s
   FORMAL_JOBS=1 FORMAL_MODULES=ring_bridge tests/formal/run.sh build/survivors/rtl/d1_3 build/final_gain/rtl build/survivors/formal/d1_3
       5 s (likewise d1_94 with pulse_generator, 11 s, and d1_103 with peak_detector, 302 s)
   tests/survivors/model_check.sh core_request
       1 s
   tests/survivors/model_check.sh square_valid
       234 s
   tests/power/run.sh --no-bad --verilator --only workload --rtl RTL --out build/survivors/verilator/NAME
       343 to 366 s for each of release 2.0, d1_3, d1_94 and d1_103, mostly the C++ build
   (cd build/survivors/verilator/NAME/verilator && obj_dir/Vpower_tb +test=RUN +verilator+rand+reset+2 +verilator+seed+N)
       12 runs for each of seeds 1 to 3, 26 s for all of them on one copy
   tests/power/run.sh --rtl build/final_power/rtl --out build/survivors/bench/final --verilator
       6 min 0 s: 14 runs, 0 failed; 15 planted faults, 15 seen failing; 0 failures in Verilator
