Run 026: the core-state synchronizer mutant
===========================================

Mutant 17 of the base's draw, 18 of the final's, inverts the first stage of ``u_ring_bridge.u_core_state_sync``
where the second stage takes it, so the synchronizer loads ``q <= meta ^ 1``. Runs 019 and 025 left it standing
on reasoning alone. This run tried a proof at the specified clocks and looked for a test. The RTL is that of
commit ``febb05f``, where the bridge, its synchronizers, the ring node, the register file and the generators are
those of ``3983525``.

The edit is still the one that run 019 read off the check's mutated netlist (``build/h6a/mutants/mutants``),
where the mutant's select bit enters the second stage as ``q <= meta ^ select[17]``. The patch is
``tools/mutants/state_sync.diff``, as before. The mutants check was not run again.

What the mutant does
--------------------

With a running core the mutated stage holds 0, not 1. It is 1 only in the first ring cycle after the core reset
ends, and 0 during the core reset, as in the original. The ring half of the bridge then follows ``ring_rst_n``
alone, and the core half follows the ring half, so a ring reset by itself now resets the whole bridge. The
original keeps the bridge running through a ring reset, because the core is not in reset.

Counting ring edges as the interface specification does, with e the first edge that samples ``ring_rst_n`` low:

==========================================================  =============================================
Event                                                       When
==========================================================  =============================================
last bridge load (the load stops with the ring's pending)   e+1
ring node cleared                                           after e+2
mutant's ring half cleared (the bridge's own synchronizer)  after e+5
mutant's core half cleared, with its request words          after the third core edge that follows e+5
==========================================================  =============================================

From e+1 to e+5 there are four ring periods, 21 core periods or more. By our count the register file takes at
most about ten core edges from the toggle to its done pulse. A pulse-table access waits at most three cycles
for its grant and answers two cycles later, and a log read waits at most for the loop's one-cycle log write.
Run 025 placed the ring half's clear at e+2 and left out the bridge's own ring-side synchronizer, so it
understated the margins.

On release the mutant's ring half leaves reset after f+5 and its core half some five core edges later, before
the ring node can launch at f+7. When the core reset ends while the ring is still in reset, the mutant lets both
halves out for one ring cycle and a few core cycles and resets them again. The ring node is then held in reset,
so nothing moves.

Harnesses
---------

Both new harnesses run at the specified ratio (five or six ``clk`` edges between two ``ring_clk`` edges, from run
019), start from zeros with both resets asserted, and hold each reset for at least four edges of its own clock, as
the specification asks. The loop controller's log write lasts one cycle and is never repeated in the next
cycle, as in its ``LOG`` state. ``test_mode`` and ``scan_en`` are low.

``state_sync_path`` (``register_path_side.sv``, ``register_path_miter.sv``) builds two copies of the path from the
ring to the registers: both reset synchronizers, the ring node, the bridge, the register file, the allocator and
both generators, as ``cfr`` connects them. The other blocks are cut away, and their outputs are free inputs that
both copies share, including the SRAM read data. It compares the ring outputs, every register output, the
log SRAM's pins and both pulse SRAMs' pins while enabled, and the generators' start, idle and bank flags. The
generators' contributions are not compared, because they depend only on the samples, the starts and the SRAM
read data.

``state_sync_core`` (``bridge_core_miter.sv``) holds both bridges between one ring node and one register file,
with the allocator and generators, all driven by the original's bridge. The register file's status and read data
are free inputs that both bridges take. It compares each output of the mutant's bridge with the original's in
every cycle in which the ring node or the register file reads it:

======================================  ====================================================================
Output                                  Compared while
======================================  ====================================================================
``ring_busy``                           a whole frame for this node with a known operation is at the decision
                                        stage
``ring_done``                           a launched frame has a tagged word in stages 5 to 11
``ring_status``, ``ring_read_data``     as above, with ``ring_done`` high
``core_request``                        always
``core_write``, ``core_address``,       the request cycle, the register phase, a pending pulse-table access
``core_write_data``                     or log read, and the log capture
======================================  ====================================================================

These read conditions come from our reading of the ring node and the register file. Outside them the request
words reach only SRAM pins while the SRAM is disabled.

Three lighter runs of the same harness split the comparisons. ``state_sync_core_control`` compares
``ring_busy``, ``ring_done`` and ``core_request`` alone, ``state_sync_core_request`` adds the request words, and
``state_sync_core_response`` adds the response status and read data instead. ``state_sync_core_words`` is the bad
case. It compares the request words in every cycle and must fail, because the mutant clears them after a ring
reset.

Results
-------

The figures for ``state_sync_core_control``, ``state_sync_core_request`` and ``state_sync_core_words`` come from
``tools/mutant_equivalence.sh NAME OUT``. The others come from the same model check run by hand, without the
equivalence check, which compares the bridge at its own ports and finds it not equivalent (exit 1), as in run
019. Each model check ran on one thread, with up to five of them side by side.

=========================  ========  ========  ====================================================  =========
Name                       Latches   AND       Result                                                Time
=========================  ========  ========  ====================================================  =========
state_sync_path            3466      20730     undecided, stopped in PDR's frame 199                 1800 s
state_sync_path            3466      20730     undecided, PDR alone stopped in frame 160             1373 s
state_sync_core            984       4653      undecided, stopped in PDR's frame 272                 1800 s
state_sync_core            984       4653      no difference in 359 frames (bounded model check)     1501 s
state_sync_core            984       4653      undecided, PDR alone stopped in frame 169             3300 s
state_sync_core_control    384       1759      equivalent, script exit 0                             449 s
state_sync_core_request    708       3256      equivalent by PDR alone, script exit 0                1835 s
state_sync_core_response   660       3156      undecided, PDR alone stopped in frame 188             3000 s
state_sync_core_words      984       4653      difference in frame 430, script exit 1                420 s
=========================  ========  ========  ====================================================  =========

.. code-block:: text

   state_sync_core_control
   miter: i/o =  723/    4  lat =  384  and =   1759  lev = 34
   Networks are equivalent.  Time =   446.21 sec
   state_sync_core_control: model check (bridge_core_miter): Networks are equivalent
   state_sync_core, bounded
   No output asserted in 359 frames. Resource limit reached (timeout 1500 sec). Time =  1501.00 sec
   state_sync_core_request
   miter: i/o =  723/    5  lat =  708  and =   3256  lev = 34
   Property proved.  Time =  1831.35 sec
   state_sync_core_request: model check (bridge_core_miter): Networks are equivalent
   state_sync_core_words
   Output 4 of miter "miter" was asserted in frame 430.
   state_sync_core_words: model check (bridge_core_miter): Networks are NOT EQUIVALENT (an output was asserted)

A frame is one step of the harness, and a ``ring_clk`` period takes 12 or 14 steps, so 359 frames cover at least
25 ring periods (1 us) from power-up. That is enough for the reset at power-up, a frame, a ring reset that meets
its request and the first frame after it. The control proof shows that the mutant's bridge takes, answers and
passes on the same requests at the same edges, and the request proof adds that the register file reads the same
words. What is left is the response status and read data that the ring node writes into a launched frame. The
runs that stopped at 1800 s used the script's prover (``dprove``), which spent its first 563 s and 369 s on an
undecided interpolation. The others ran PDR alone, for ``state_sync_path`` after a register correspondence that
removed only 179 of its 3466 latches.

A k-induction of ``state_sync_core`` to depth 120 was undecided after 8 s. It gave no trace. By our reading it
starts from unreachable states, such as one in which the original waits for a done pulse that never comes, where
the two bridges can stay apart for as long as the ring sends nothing.

What stays open
---------------

Mutant 17 (18) is still a survivor. At the specified clocks the mutant's bridge is proved to raise the same
requests with the same words and to give the ring node the same busy and done flags wherever the ring node and
the register file read them. The response status and read data that go with the done flag are not proved. They
hold for 359 steps from power-up, and PDR stopped in frame 188. A proof of the whole harness and of the two-copy
register path was undecided. No test was written, because no input within the specification is known that shows
the mutant at the ports of ``cfr``.

The bridge harness rests on the read conditions in its table, which were taken from the RTL by reading, and on
free status and read data. ``state_sync_path`` needs neither, but it is larger still. A run by hand of
``state_sync_core_request``, from a copy of the harness without the response comparison, proved the same miter
in 1645 s. Neither harness covers the final revision. Its register file and generators have clock gates and more
ports, and the harness was not ported. As in runs 019 and 025, ``test_mode`` and ``scan_en`` are held low, the
proofs start from one state of zeros, and the model check is not the project's equivalence check.
