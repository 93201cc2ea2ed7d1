Run 025: the surviving mutants of the final revision
====================================================

The final revision's RTL, as ``make final-rtl`` builds it into ``build/final/rtl`` at commit ``5ba10c6``, went
through the sign-off's mutants check once (``signoff run signoff/cfr_final.toml --only mutants --out
build/h6c/mutants``, 161 s at four cores). Both bars passed, with five survivors. Mutant 28, the reset term in
the enable of the loop controller's second decision gate, was set aside by one of the check's rules, without a
proof, and redrawn. The paths below are shortened to the build folder.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 161 s
     all:     93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
     control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
           note: survivor 4 (all): build/final/rtl/ring_bridge.sv:173: u_ring_bridge.core_request is never reset
           note: survivor 18 (all): build/final/rtl/sync_2ff.sv:11: u_ring_bridge.u_core_state_sync.meta inverted
           note: survivor 91 (control): build/final/rtl/ring_bridge.sv:122: u_ring_bridge.load stuck at 1 as the
                 condition of 'end else if (load) begin', in the logic of u_ring_bridge.payload_address
           note: survivor 94 (control): build/final/rtl/pulse_generator.sv:224: '!tap_odd' stuck at 1, in the
                 logic of u_gen[1].u_generator.u_odd_gate.enable
           note: survivor 100 (control): build/final/rtl/peak_detector.sv:220: u_peak_detector.square_valid is
                 never reset

Four survivors are the base's, renumbered by the final's draw. Mutant 94 is new. In it the odd-tap register of
the second generator loads at every tap take instead of at even ones only. The base's mutant 99, the loop's
``stale`` flag loaded in every cycle, had rested on reasoning since run 019. It is not in the final's draw, and
it was proved here on the base's RTL.

========  ========  ===============================================  =============================================
Final     Base      Change                                           Outcome
========  ========  ===============================================  =============================================
4         4         ``core_request`` never reset                     proved in run 019, and the bridge is unchanged
18        17        ``u_core_state_sync.meta`` inverted              standing
91        92        bridge payload loads in every ring cycle         proved in run 019 at the specified clocks only
94        (new)     second generator's odd tap loads at every take   proved, with starts from the allocator
100       105       ``square_valid`` never reset                     proved again on the final's peak detector
(none)    99        ``stale`` loads in every cycle                   proved on the base's RTL
========  ========  ===============================================  =============================================

The bridge, its synchronizers and the way ``cfr`` connects them are the same text in both revisions, so run 019's
proofs of mutants 4 and 91 hold for the final as they stand. The peak detector is not. In the final it has clock
gates, and ``square_valid`` also opens the gate of the power sum, so mutant 100 was proved again.

Edits and harnesses
-------------------

Each edit is a patch in ``tools/mutants`` that ``tools/mutant_equivalence.sh`` applies to a copy of the RTL,
followed by the same two proofs as in run 019. For the final's mutants the script runs ``make final-rtl`` and
copies ``build/final/rtl``. The model check now also reads the project's model of the kit's clock gate cell
(``tb/cells/sg13g2_slgcp_1.v``), since the generator, the meter and the final's peak detector have clock gates.
Its latch becomes logic on the same steps as the registers.

========  ============================  ============================================================================
Mutant    Patch                         Edit
========  ============================  ============================================================================
94        ``odd_tap.diff``              the odd-tap gate opens at every tap take, by a parameter of the generator
                                        that ``cfr`` sets for ``u_gen[1]`` alone, as the check mutates that instance
99        ``stale.diff``                ``stale`` moves to a clocked block of its own that loads in every cycle,
                                        with its clear kept
100       ``square_valid_final.diff``   ``square_valid`` loses its clear in the final's peak detector
========  ============================  ============================================================================

The generator's harness (``generator_side.sv``, ``generator_miter.sv``) holds the second generator behind copies
of ``cfr``'s core reset synchronizer, input register and allocator. The first generator's idle flag, the pulse
table's read data and the ring's table access are free inputs, as are the peak flag, its excess and the sample
valid. ``scan_en`` and ``test_mode`` are low. A first miter compared every output, the contributions included. It was
still undecided after 1581 s, with the property-directed search held for 24 minutes in frame 13, where it had
to show two copies of the four products equal. The miter that proved it compares every output but the
contributions in every step. Instead of the contributions it compares what their registers load: the datapath
enable, the product registers' load enable, ``product_valid``, the sample enable and the clear in every step,
the held excess in every step, and ``tap_i`` and ``tap_q`` whenever the products load. The contributions then
follow. In both copies the product and contribution registers start at zero and load on the same gated edges
from equal values, and nothing else reads the odd-tap register.

The loop's harness (``loop_miter.sv``) holds both loop controllers of the base with one channel power meter,
which the original's strobe drives. That strobe is an output and is compared, so the mutant's meter would see the
same inputs. A first miter with the outputs alone and a free clock was undecided after 1731 s in frame 367. The
search has to relate the flag loaded at the first decision step to the meter's powers one cycle later, and a
32-bit comparison between them has no short clause form. The miter that proved it compares every register of the
two controllers but ``stale`` and asserts that the meter's store delay line is empty outside the idle and multiply
states. With the core clock toggling in every step, this is inductive over a window of a few cycles. ABC's
``bmc3`` found no failure in 40 frames from reset and its ``ind`` proved the inductive step at 14 frames. A
single clock that toggles in every step loses no behaviour, because the inputs are free in both phases of it.
read_slang keeps the ``gclk`` attribute of the harness's step clock but leaves that register on an ordinary
clock, so the script makes it a step register before ``clk2fflogic``.

The peak detector's harness is run 019's. A wildcard connection now ties the final's new ``scan_en`` port low
and leaves the base's module as it was.

Results
-------

The figures come from ``tools/mutant_equivalence.sh NAME build/h6c/proofs/NAME``. Each run used four threads for
synthesis and the equivalence check and one for the model check.

======  ====================  ===========================  ========================  ========
Mutant  Name                  Equivalence check            Model check               Run time
======  ====================  ===========================  ========================  ========
94      odd_tap               undecided (exit 2), 451 s    equivalent, 48 s          502 s
99      stale                 undecided (exit 2), 426 s    equivalent, 84 s          521 s
100     square_valid_final    undecided (exit 2), 334 s    equivalent, 230 s         600 s
94      odd_tap_free_start    undecided (exit 2), 460 s    difference in frame 15    465 s
======  ====================  ===========================  ========================  ========

.. code-block:: text

   odd_tap (94)
   miter: i/o =  252/    9  lat =  711  and =   2876  lev = 29
   Invariant F[149] : 218 clauses with 0 flops (out of 132) (cex = 0, ave = 17.31)
   Networks are equivalent.  Time =    48.01 sec
   stale (99)
   miter: i/o =  310/   38  lat = 2719  and =  32231  lev = 61
   No output asserted in 40 frames. Resource limit reached (conf limit 0). Time =    59.61 sec
   Completed 14 iterations.
   Networks are equivalent.  Time =    24.16 sec
   square_valid_final (100)
   miter: i/o = 7811/    1  lat = 1609  and = 103588  lev = 67
   Invariant F[29] : 72 clauses with 0 flops (out of 207) (cex = 0, ave = 10.59)
   Networks are equivalent.  Time =   229.86 sec
   odd_tap_free_start
   Output 7 of miter "miter" was asserted in frame 15. Time =     0.29 sec

The equivalence check settled none of the three. Each search for a relation between the registers ended
without one, as for the lost resets of run 019. The model check decides, so all three are proved.

Mutant 94 holds only because the allocator gives a generator its start while it is idle. With the start taken
from a free input (``odd_tap_free_start``) the model check finds a difference in frame 15. There a second start
comes two samples after the first, so the new pulse's first take falls on the old pulse's tap 1. The mutant loads
its odd-tap register at that odd take, and tap 1 of the new pulse reads the wrong word. From the allocator the
next start of a generator comes no sooner than 64 samples after the last, when its reads have ended, and its
first take comes after the old pulse's tap 63. The case is outside the block's use, so no test follows from it.
Mutant 99 needs the meter as ``cfr`` connects it, with every other input of the loop free. The meter stores
seven cycles after an accepted strobe, and the decision starts at least 272 cycles after it.

Mutant 18 (the base's 17)
-------------------------

Mutant 18 is still standing. With the first stage of the core-state synchronizer inverted, the bridge no longer
waits for the core's reset and follows ``ring_rst_n`` alone. For 30 minutes we looked for an input within the
Resets section of the interface specification that shows this at the ports of ``cfr``, by reading the RTL. None was
found. No simulation or proof was written for it.

A ring reset alone, with a request outstanding, resets both halves of the bridge in the mutant. The ring half
clears with the ring node, after the same ring edge e+2, and the core half after the third core edge that
follows. The last request that the bridge can take toggles at ring edge e+1. Counting core edges from there, the
bridge raises ``core_request`` at the third, a register write lands at the fifth and a pulse-table write at the
fifth, or at the sixth when the generator reads its table in that cycle. The mutant clears the request words only
after the eighth edge at the earliest. A synchronizer that resolves a cycle late moves the writes by one edge and
still leaves one to spare. The answer is lost in both designs, because the ring node is in reset until after
e+6. The original's bridge is free again by about e+5, and the ring node cannot launch a new request before
e+11.

A core reset alone acts the same in both, since the ring half is reset only while ``ring_rst_n`` is low. At
power-up, with both resets held together, the mutant's bridge stays in reset until ``ring_rst_n`` rises, not
until the later of the two. When the core is released first, the inverted stage lets the ring half out of reset
for one ring cycle, and the core half for about three core cycles after it. In that time the ring node is in
reset and no request or answer is under way, so nothing moves. The differences that we found stay inside the
bridge, behind margins of one to three core cycles. A proof needs the ring node, the register file, the
generators and the log SRAM in the model at the specified clock ratio, and it was not tried.

Checks and what was not checked
-------------------------------

The bad case of the generator's harness, ``odd_tap_free_start``, fails in frame 15, and the script exits 1. The
loop's proof takes a path of its own through ``bmc3`` and ``ind``. Its report of a difference was seen once by
hand on a copy of the harness whose store-line assertion also claimed the multiply state. ``bmc3`` asserted it in
frame 9 and the script's reading gives a difference. That copy was not kept. The script now runs ABC in its output
folder, where an undecided ``dprove`` leaves its reduced miter.

The new proofs are in the Makefile's ``MUTANT_PROOFS``, which ``make mutant-equivalence`` runs with the payload
edit's bad case. The same commands, with their output in ``build/h6c/all``, took 2237 s at four threads. The base's
three proofs gave the miters and verdicts of run 019, and the bad case still ends with a difference (exit 1).
Most of the time goes to the equivalence check's search.

===================  ========
Name                 Run time
===================  ========
core_request         125 s
square_valid         474 s
payload              68 s
stale                520 s
odd_tap              505 s
square_valid_final   543 s
payload_free_clocks  2 s
===================  ========

None of these proofs covers ``test_mode`` or ``scan_en`` high. The proofs start from one state of zeros, not
from any two matching states after a reset, and the model check is not the project's equivalence check. The
sign-off's mutants check still lists all five survivors, since its own proofs did not show them equivalent. Its
bars pass with them. Mutant 99 was proved on the base's loop controller only. The final's loop controller has
clock gates in its decision steps, and its draw holds no such mutant.
