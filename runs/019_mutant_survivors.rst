Run 019: the surviving mutants of the base revision
===================================================

Run 003 left four mutants standing on reasoning alone: the bridge's core request without its reset, the
input-power square valid without its reset, the inverted first stage of the bridge's core-state
synchronizer, and the bridge payload that loads in every ring cycle. This run gives each its exact edit and
tries to prove it equivalent to the RTL. The mutants check ran again on the frozen RTL of commit ``3983525``
(``signoff run signoff/cfr.toml --only mutants --out build/h6a/mutants``, 168 s at four cores). Both bars
passed, with five survivors.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 168 s
           note: survivor 4 (all): rtl/ring_bridge.sv:173: u_ring_bridge.core_request is never reset
           note: survivor 17 (all): rtl/sync_2ff.sv:11: u_ring_bridge.u_core_state_sync.meta inverted
           note: survivor 92 (control): rtl/ring_bridge.sv:122: u_ring_bridge.load stuck at 1 as the condition of 'end else if (load) begin', in the logic of u_ring_bridge.payload_address
           note: survivor 99 (control): rtl/loop_controller.sv:377: '(state == DECIDE) && (decide_step == 2'd0)' stuck at 1 as the condition of 'end else if ((state == DECIDE) && (decide_step == 2'd0)) begin', in the logic of u_loop.stale
           note: survivor 105 (control): rtl/peak_detector.sv:193: u_peak_detector.square_valid is never reset

Run 003's mutant 3 draws as number 4 here. Mutant 99 is new. It appeared with the loop's freshness rule
(commit ``4b4265a``) and is not the meter mutant that run 003 numbered 99.

Edits and method
----------------

Each edit was read off the check's mutated netlist (``mutants/mutated.v`` in its output folder, where the
mutant's select bit enters) and written as a patch on the RTL in ``tools/mutants``.
``tools/mutant_equivalence.sh NAME OUT`` applies one patch to a copy of ``rtl/`` and runs two proofs of the
mutated RTL against the original. The figures below come from ``tools/mutant_equivalence.sh NAME
build/h6a/mutant_final/NAME`` for each name.

============  ============================  ================================================================
Mutant        Patch                         Edit
============  ============================  ================================================================
4             ``core_request.diff``         ``core_request`` moves to a clocked block of its own, with no
                                            clear
17            ``state_sync.diff``           ``q <= meta ^ 1`` in ``u_core_state_sync`` alone, by a parameter
                                            of ``sync_2ff`` that only this instance sets
92            ``payload.diff``              the payload registers load in every ``ring_clk`` cycle
105           ``square_valid.diff``         ``square_valid`` moves to a clocked block of its own, with no
                                            clear
============  ============================  ================================================================

The first proof is the project's equivalence check of the original RTL against the mutated RTL synthesized. It
is sequential, from both resets held for 16 ticks, with registers free and ``test_mode`` held low. A clear is
taken to end between two edges, as the timed release of the reset synchronizers makes it. The bridge is
compared at its own ports. The peak detector is compared inside ``cfr``, with every block that it does not
reach as a black box, because only there is its sample enable cleared by the same reset.

The second proof is a model check with open tools. Yosys reads both copies of the RTL side by side, keeps the
asynchronous clears and each clock as it is (``clk2fflogic``), starts every register at zero, so that each
reset synchronizer starts asserted, and compares every output in every step. ABC's sequential prover
(``dprove``, which tries register correspondence, induction and then property-directed reachability) decides
it. The bridge stands behind the two reset synchronizers of ``cfr``, as ``cfr`` connects them, with its ring
and core inputs free. The clocks are either both free or tied to the specified ratio, with five or six ``clk``
edges between two ``ring_clk`` edges, which holds at 7.5 ns and 40 ns for any phase. The peak detector stands
behind the core reset synchronizer and a copy of ``cfr``'s input register. ``test_mode`` is held low in both
proofs, as the bench holds it.

Results
-------

========  ========================  ==============================  =========================================
Mutant    Equivalence check         Model check                     Outcome
========  ========================  ==============================  =========================================
4         undecided (exit 2)        equivalent, clocks free         proved equivalent by the model check
105       undecided (exit 2)        equivalent                      proved equivalent by the model check
92        not equivalent (exit 1)   equivalent at the ratio,        proved equivalent at the specified
          with clocks free          not equivalent, clocks free     clocks only
17        not equivalent (exit 1)   not equivalent at the bridge's  undecided, still a survivor
          with clocks free          ports, even at the ratio
========  ========================  ==============================  =========================================

The sign-off's mutants check still lists all five as survivors, since its own proofs did not show them
equivalent. Its bars pass with them.

.. code-block:: text

   core_request (4), clocks free
   miter: i/o =   90/    1  lat =  747  and =   3473  lev = 19
   Networks are equivalent.  Time =     0.03 sec
   square_valid (105)
   miter: i/o = 7805/    1  lat = 2143  and = 106704  lev = 59
   Networks are equivalent.  Time =     9.44 sec
   payload (92), five or six clk edges in a ring_clk period
   miter: i/o =   90/    1  lat =  758  and =   3374  lev = 22
   Networks are equivalent.  Time =    88.07 sec
   payload (92), clocks free
   Networks are NOT EQUIVALENT after simulation.   Time =     0.17 sec
   Output 0 of miter ".../payload_free_clocks/model_check/miter" was asserted in frame 47.
   state_sync (17), five or six clk edges in a ring_clk period
   Networks are NOT EQUIVALENT after simulation.   Time =     1.03 sec
   Output 0 of miter ".../state_sync/model_check/miter" was asserted in frame 249.

The equivalence check settled neither lost reset. It pairs the register by name and finds its clear pin
changed. What makes the change harmless is an implication, not a pairing of registers. In mutant 4 the
register already holds 0 whenever the original's clear is active, since the synchronizer stage that gates its
input falls one cycle earlier. In mutant 105 it can hold 1 only in the first cycle of a reset, while the power
sum that it feeds is held clear. The search for a relation ended without one, after 158 s for mutant 4 and at
the end of its 463 s share for mutant 105. A second try for mutant 105, with the registers that no reset sets
left free after the reset and run by hand, ended the same way after 472 s. An undecided result is not a proof,
so mutants 4 and 105 rest on the model check. The model check proved mutant 4 with both clocks free, so it
holds for any clock ratio. Mutant 105 has one clock, and the proof needs the copy of the input register, which
is cleared with the peak detector.

For mutant 92 both tools find a difference when the clocks are free. The checker's trace runs ``ring_clk`` as
fast as ``clk``, and then the payload moves under a request that the core has not yet taken. At the specified
ratio the model check proves it equivalent, in line with run 003's reading that the core takes the payload
within three core cycles of the toggle. The ratio model is the proof's assumption, so a core clock slower than
8 ns against the 40 ns ring clock is not covered.

Mutant 17 stays undecided. With the inverted stage the bridge follows the ring reset alone, so a ring reset
while the core runs resets both halves of the bridge, which the original does not do. This shows at the
bridge's ports. The model check's trace has ``ring_busy`` differ while the ring reset is in progress, and the
mutant clears ``core_write``, ``core_address`` and ``core_write_data``, which the original holds. Whether any
of it reaches a port of ``cfr`` depends on the ring node, which is itself in reset then, and on the register
file, which reads the request words while it serves a request. Run 003 argues that the last request is served
some 21 core cycles before the bridge's core half resets. A proof needs the ring node, the register file, the
generators' access ports and the log SRAM in the model at the specified ratio, which was not tried. No test
was written either, because no input within the specification is known that shows it.

Checks and what was not checked
-------------------------------

The payload edit under free clocks (``tools/mutant_equivalence.sh payload_free_clocks``) is the bad case of
the model check. It fails in frame 47, and the script exits 1. The script exits 0 only on the model check's
proof, 1 on a difference and 2 when it has no answer or the equivalence check could not run.

None of these proofs covers ``test_mode`` high, where each raw reset reaches the clears directly. The proofs
start from one state of zeros in both designs, not from any two matching states after a reset, and the
model check is not the project's equivalence check.

Mutant 99 loads the loop's ``stale`` flag in every cycle instead of at the first decision step, and the
flag is read only at the third. It differs from the original only if the meter's powers, valid flags or the
loop's freshness flags change between the first and second decision steps. By reasoning they cannot. The
meter stores seven cycles after an accepted strobe, a strobe is accepted only while the loop is idle, and the
decision starts no sooner than 16 multiply cycles and 256 sweep reads after that strobe. The freshness flags
clear only in the log step. It was neither proved nor given a test here, and it stays a survivor with 17.
A model check of it needs the meter and the loop controller together, with the meter's clock gate.
