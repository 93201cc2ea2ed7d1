Design review
=============

The plan was read against the requirements by people who had no part in writing it, working concrete cases
through it. Each fault below has its failing case, its severity, the change made to the plan or the reason for
none, and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The node with hop count zero executes a frame and forwards it still at zero, so the next instance on the
       ring executes the same write, and a read returns the last node's data.
     - high
     - The executing node marks the frame done. Done frames pass unchanged, and only frames not done have their
       hop count decremented.
     - ``ring``: a frame for this node leaves done with the right data, a frame for a later node leaves with its
       hop count decremented, a done frame passes unchanged.
   * - R2
     - The clipper needs about five samples. On a first budget of 51 that gives 56, over the limit of 54, and
       differs from the base revision.
     - high
     - Five stages are reserved for the clipper in both revisions (plain registers in the base) and the
       detector is trimmed, so D = 54 in both.
     - ``workload``: the ``delay_samples`` figure, held to 54 at most by the sign-off goal.
   * - R3
     - A ring read granted in a valid gap, in the cycle after a generator's read, changes the pulse SRAM's read
       data before the sample-enabled capture takes it, so two taps of a live pulse are wrong.
     - medium
     - Pulse read data is captured in the cycle after each generator read, whatever the sample enable. Ring
       accesses use the other cycles.
     - ``pulse_bank``: pulse-table reads in valid gaps while pulses play, output compared with the model.
   * - R4
     - The histogram bank swap splits updates in flight. A same-bin sample after the swap is forwarded the old
       bank's count and writes it into the cleared bank, the controller reads the old bank before its last
       write, and a second strobe during the sweep hands back a half-cleared bank.
     - high
     - Each sample in flight carries its bank, forwarding needs bank and bin to match, the sweep starts once the
       pipeline drains, and a strobe during the sweep is ignored and flagged.
     - ``histogram``: same-bin samples straddling a strobe back-to-back and one apart, a strobe during the sweep,
       counts compared with the model.
   * - R5
     - The pulse bank swap at a strobe cuts live pulses in two, selects a never-written bank at every other
       strobe, and can make a half-written table active.
     - medium
     - The bank changes at the first strobe after a commit bit, each generator latches its bank at allocation,
       and a ring write to a bank that a busy generator holds is refused.
     - ``pulse_bank``: a commit with pulses in flight, and a write to a held bank refused with its status.
   * - R6
     - With every datapath register on the sample enable but ``m_axis_tvalid`` a fixed delay of the input valid,
       each valid gap duplicates one output and drops another. After a core reset stale delay-line words leave.
     - high
     - ``m_axis_tvalid`` is the sample enable registered at the output register and stays low after a reset
       until y[0] is there. The input register loads on ``s_axis_tvalid`` itself.
     - ``gaps``: random valid gaps compared sample by sample with the model, output count equal to input count.
       ``core_reset``: a mid-traffic core reset.
   * - R7
     - The histogram banks are never cleared after a reset. From an all-ones or random start the first CCDF
       search lands on the top bin and the loop steps the wrong way.
     - medium
     - Both banks are cleared in one pass after each core reset, and the loop takes no step at the first strobe
       after a reset.
     - Sign-off gate-level runs from all-ones and random starts. ``core_reset``: strobes after a mid-traffic
       core reset.
   * - R8
     - The bridge's toggle handshake fails when one domain is reset alone. A ring reset clears the request and
       payload while the core samples them, and a core reset after an odd number of transfers repeats the last
       access.
     - high
     - The bridge's handshake registers and payload are reset only when both domains are in reset. A domain in
       reset still completes the handshake, and a request that meets a core in reset completes as refused.
     - ``ring_reset`` and ``core_reset``: a ring reset alone with a write in flight, a core reset alone after
       an odd number of transfers, an access in the first cycle after each reset ends.
   * - R9
     - The SRAM pin channels are too narrow. Channel 2 carries about 212 nets and channel 3 about 226, against
       about 190 usable tracks in 60 um.
     - high
     - Channels are 80 um wide, and the observation bus's register banks sit beside macro strips, not at
       channel mouths.
     - Global route after the first placement: the congestion report shows no overflow in the channels.
   * - R10
     - The standard cells crowd the east side (about 64% in the base, 70% in the final revision) while the band
       above the column sits near 22%.
     - medium
     - The loop controller moves into the band above the column, beside the histogram banks.
     - Placement density of the first placement and of the final revision.
   * - R11
     - The SRAMs' input hold is large (up to 1.4 ns at the slow corner), so hold repair would need hundreds of
       delay cells in the channels.
     - medium
     - The SRAM clock pins hang on a branch near the clock root, about 0.8 ns ahead of the register tree.
     - Post-tree hold at the slow and fast corners, and the hold buffer count, in the run record.
   * - R12
     - The IR budget leaves nothing for the chip's own drop, since drops at the levels add.
     - low
     - None. The 3% per rail is the block's own target, and the block is one flat level. The integration notes
       state the feed model and the measured drop.
     - Sign-off's IR check with feed points at the assumed chip strap crossings.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset that asserts asynchronously clears the ring node's address and data registers at slightly
       different times while the bridge loads them, and clears SRAM address registers inside the macro's
       address hold during a write. Timing and zero-delay simulation both miss it.
     - high
     - Each reset is synchronized in assertion as well as release. The second synchronizer stage blocks SRAM
       enables and bridge loads one cycle before the registers clear, and the reset-to-output paths are timed.
     - ``ring_reset``: a ring reset asserted just before the edge that loads a write. ``reset_write``: core
       resets during pulse-table writes, followed by read-back of the words. This run found that a write which
       had reached the SRAM before the reset was reported REFUSED; such a write now reports OK.
   * - S2
     - With the meter alternating channels and one channel per decision, a lower channel 2 dB over the limit
       and an upper one 2 dB under make the loop step one way and back forever.
     - medium
     - The latest power of each channel is kept, and the larger is compared with the limit at every strobe. No
       ACLR decision is made until both channels have a measurement.
     - ``loop_aclr``: the asymmetric case, both ways round, compared with the model, whose own test shows the
       loop settling with the margin and cycling without it.
   * - S3
     - A read frame directly behind a write frame to the same node finds the one-request bridge busy, and is
       lost, overwrites the held payload, or returns too late.
     - medium
     - Reads and writes start after the fourth word. A frame that finds the bridge busy leaves with the status
       BUSY and is not executed, and the host spaces frames for one node by 12 ring cycles.
     - ``ring``: a read right behind a write.
   * - S4
     - A write's status would arrive after its frame had left the node, so a refused write looks completed.
     - high
     - The node latency of 12 ring cycles is derived from the slowest request, so every status is in the header.
     - ``pulse_bank``: a refused write's status read from its header.
   * - S5
     - After a core reset the bank select returns to bank 0, which may never have been written, and the next
       peak plays random SRAM contents.
     - medium
     - After every core reset no peak is allocated until a commit has taken effect. The host reloads the pulse
       tables after a core reset.
     - ``core_reset``: peaks after a reset with no commit pass the signal unchanged.

Review of the changed plan
--------------------------

After the sizing, the six-SRAM floorplan, the synchronized resets, the ACLR margin and the ring latency
changed the plan, it was reviewed again by someone who had no part in it, from the requirements and the
specification pages alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Each channel is measured every other subframe but the loop decides at every strobe, so one
       measurement drives two steps of up to 1.7 dB, wider than the 1.2 dB margin. A lower channel 1 dB over
       with the CCDF far above its target cycles, 0.16 dB over in one subframe of four.
     - high
     - A step that answers to the ACLR is taken only once the larger channel has been measured since the last
       step.
     - Model ``AdjacentChannelTest`` (two cases, each failing without the rule). ``loop_aclr``: the loop steps
       every other subframe, and fails on the RTL without the rule.
   * - T2
     - The block took the whole 3% IR budget although the chip's drop adds to it.
     - medium
     - The integration notes give the block's measured drop (0.08%) and leave the chip the rest.
     - Sign-off IR check with the assumed strap feeds (run 015).
   * - T3
     - A core reset shorter than a ring cycle could be missed by the ring half of the bridge, which would then
       repeat the last transfer after the reset.
     - medium
     - None in the design: the ring half's synchronizer of the core reset is cleared by that reset at once. The
       specification now says how both halves are reset together.
     - ``core_reset``: a four-cycle core reset inside a ring reset after an odd number of transfers, in both
       release orders, followed by a read and a write that each execute once. It fails on a bridge whose core
       half is reset by the core reset alone.
   * - T4
     - The reset's latency at the ports was given three ways, so the first-cycle-after-reset tests had no
       single definition.
     - medium
     - The interface gives the edges once: the last access started at e+1, clearing after e+2, release after
       f+2, first transfer at f+3.
     - ``core_reset`` and ``ring_reset``, which follow the synchronizer to the cycle.
   * - T5
     - A tap write meeting a core reset had no stated outcome.
     - medium
     - OK if it reached the SRAM before the reset took hold, else REFUSED with nothing changed.
     - ``reset_write``.
   * - T6
     - The targets listed hold only at the fast corner; the SRAMs' address hold binds at the slow one.
     - medium
     - Setup and hold at both corners.
     - Sign-off slack: hold +0.229 ns slow and +0.056 ns fast (run 015).
   * - T7
     - Whether a meter block complete before a strobe but still in the pipeline counts in the old channel was
       not written down.
     - low
     - It counts in the old channel.
     - ``loop_aclr``: blocks ending 3 to 9 samples before a strobe.
   * - T8
     - A commit in the cycle of an accepted strobe had no stated outcome.
     - low
     - It stays pending until the next accepted strobe.
     - ``pulse_bank``: commits landing one cycle before, in, and one cycle after the strobe's accept cycle,
       with the bank each peak's pulse uses. It fails on a commit taken at the strobe it meets.
   * - T9
     - The 50% utilization counts the halos, channel middles and gaps (about 131,000 um2) as free, so the
       placer works at about 56% and the final revision about 61%.
     - low
     - None; the definition is the architecture's. The specification states both figures.
     - The final revision's placement, not run yet.
   * - T10
     - The specification gave Metal2 to Metal5 for signals, the requirement Metal1 to Metal5.
     - low
     - The specification says the flow uses the lower part of the allowed range, and why.
     - Sign-off routing check (top layer Metal5) and the floorplan check's layers.
   * - T11
     - A core reset of this block blanks the observation bus of the other block that passes through it.
     - low
     - Stated in the integration notes.
     - ``core_reset``: ``obs_out_valid`` low in reset.

The review also recomputed the column height, the die margins, the magnitude estimate's largest value and the
ACLR example, which the specification now gives correctly.

Final revision review
---------------------

The final revision changes the architecture, so its plan was reviewed as the base's was (F1 to F5, with the
global-route finding G1 from the base's layout), and once its specification was written, a reviewer who had
no part in it worked cases through that specification alone (C1 to C9). The model tests named below are in
``model/``, and the bench runs are the final revision's (``tests/cases/final``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Behind a clipper the ACLR rule runs away. With ``CLIP_T`` = 18000 and the lower channel over its limit from
       clipping regrowth, each fresh ACLR step raises T by 256 and lowers G by 32, T passes ``CLIP_T`` after 7
       steps, and after 64 T is 32767 and G zero, while the count, far over its limit, is outranked.
     - high
     - With the ACLR and the count both over, the loop takes no step and reports HELD. T is never stepped above
       ``CLIP_T``.
     - ``FinalRuleTest.test_held`` and ``test_ceiling`` (each fails without its rule); bench ``loop_clip``,
       both over, T and G held, ``STATUS.clip_hold`` and the log's code.
   * - F2
     - Two exact 16 x 16 squarers and three 16 x 16 products cost about 5,300 cells, twice the clipper's budget of
       about 2,500, and put the frozen outline near 58%.
     - high
     - Widths follow from the stated error bound: 12-bit scale, 12 x 12 products, folded squares for the exact
       compare, and the pipeline behind a clock gate. The clipper still costs about 5,000 cells, because the
       exact compare needs exact squares (see C1).
     - Synthesis of the clipper alone and of the final netlist (run 021); utilization check and global route of
       the final (run 022).
   * - F3
     - Rounding toward zero does not keep outputs at or under ``CLIP_T``: interpolated 1/sqrt reads high, so
       (16575, 0) at 16000 gives 16003, and (15000, 20000) at 20000 gives a magnitude of 20000.8.
     - high
     - The table entries are lowered by their segment's chord error, the chord is read at the upper end of the
       truncated position, and every product rounds down. The two cases now give (15981, 0) and
       (11989, 15986).
     - ``python3 -m model.clip_bounds`` (every table step and threshold mantissa, exact);
       ``ClipperTest``, ``BoundsTest``; bench ``clip_threshold``, at and just over the threshold on and off the
       axes, with the magnitude assertion on every output.
   * - F4
     - The count's step had no size, and a ``CLIP_T`` under the target bin's magnitude makes the CCDF target
       unreachable: T alternates and G climbs to ``G_MAX``.
     - medium
     - ``CLIP_STEP`` is the count's own step. A ``CLIP_T`` under the target bin stops the CCDF rows and reports
       UNREACHABLE.
     - ``FinalRuleTest.test_count_step`` and ``test_unreachable``; bench ``loop_clip``.
   * - F5
     - The 64-bit log record has no free bit for the clip count, so a count-driven step is logged without its
       reason.
     - low
     - The subframe number keeps its low six bits, and bits 15:6 hold a count saturated at 255 and the clip
       code.
     - ``FinalModelTest.test_record_and_status``; bench ``loop_clip``, log readback after a count-driven and
       a held step.
   * - G1
     - Global route of the base ended 65 tracks over the adjusted capacity at channel 2's east mouth (5 in run
       015), where the clipper lands.
     - medium
     - Fixed at its causes in the base's scripts (run 018): soft blockages over the channel strips, the
       histogram's registers held by channel 3's mouth, and rail vias of two cuts under the TopMetal1 stripes.
       The base was signed off again (run 023).
     - Global route of both revisions with no overflow (runs 018 and 023).
   * - C1
     - Synthesized to the stated formulas, the clipper adds 7,000 to 7,800 cells (98,000 to 108,000 um2), and the
       final lands near 59 to 60% utilization against the plan's 53.6%.
     - high
     - The clipper's pipeline went behind a clock gate and its registers were merged (6,034 to 5,034 cells,
       77,300 to 64,500 um2). The exact compare, which the clipper's guarantee rests on, keeps the two squares.
       The rest is in the final's run records.
     - Runs 021 and 022; the utilization check.
   * - C2
     - With two generators, a lower T drops more peaks, and dropped peaks are clipped, so the count rises as T
       falls and count steps run T to ``T_MIN`` and G to ``G_MAX``.
     - high
     - A subframe with dropped peaks takes no count step and reports HELD.
     - ``FinalRuleTest.test_dropped_hold``; bench ``loop_clip``.
   * - C3
     - Count steps raise G and only ACLR steps lower it, so G ratchets up to ``G_MAX`` under count noise.
     - high
     - None. The architecture asks for G up on a count step, and the base's CCDF row raises G the same way.
       ``G_MAX`` bounds it; the specification says so.
     - ``FinalRuleTest.test_count_step`` (G clamped at ``G_MAX``).
   * - C4
     - The HELD rule needs the count over its limit, which never happens with ``CLIP_LIMIT`` at its reset value,
       so F1's case still lowers G to zero once T is clamped at ``CLIP_T``.
     - high
     - An ACLR over its limit with T at its ceiling also holds and reports HELD.
     - ``FinalRuleTest.test_ceiling_hold``, ``FinalModelTest.test_held_status``; bench ``loop_clip``.
   * - C5
     - The freshness row blocks count steps forever with the meter off.
     - medium
     - The freshness row applies only with both channels measured and the meter on, as in the base (see L4
       for the meter switched off after it has measured).
     - ``FinalRuleTest.test_count_step`` (fresh and stale cases).
   * - C6
     - A count over its limit held back by the ACLR margin was reported as no code, so the host could not see it.
     - low
     - Reported as HELD.
     - ``FinalRuleTest.test_count_step``.
   * - C7
     - The unreachable rule was neither exact nor safe: with ``CLIP_T`` 8259 and target 65 it said reachable
       although no output reaches bin 65.
     - low
     - The rule is now ``CLIP_T >> 7 < M_TARGET``. It flags every target that no output can reach, and errs on
       the side that holds.
     - ``FinalRuleTest.test_unreachable``.
   * - C8
     - With ``CLIP_T`` under ``T_MIN`` the clamps conflict, and an up step after ``CLIP_T`` was lowered moves T
       down by more than ``T_STEP_MAX``.
     - low
     - The specification states both clamps and that hosts keep ``T_MIN`` under ``CLIP_T``.
     - ``FinalRuleTest.test_ceiling``.
   * - C9
     - A ``CLIP_T`` write during the threshold's square cannot reach the block, because frames for one node come
       at least 64 core cycles apart.
     - low
     - The row was taken out of the interface's table. The specification says why.
     - None from the ports.

The reviewer also recomputed the clipper's bounds (its largest shortfall under the threshold, 0.32% or 91 LSB),
every bit width, the stage timing with hand-built gate netlists (slack +0.16 to +2.4 ns at the slow corner, the
sign and select in front of the output register), the latency and the clip count's subframe boundary, which
the specification gives correctly.

Review of the plan for releases 1.1 and 1.2
-------------------------------------------

Release 1.0's plan for the next two releases of the final revision was reviewed against the final's
specification. Release 1.1 is the final with spare cells and the final's function. Release 1.2 changes the loop's
gain (see the block specification, Loop controller in release 1.2). The figures below are the reference model's,
from the tests named with them, and the bench runs are release 1.2's (``tests/cases/final_gain``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Lowering G on the CCDF step up alone leaves the ratchet. In the count-against-CCDF case (count =
       4 (T - 20000), M = 150, limit 1000) twelve count steps take T from 21000 to 20232 and G from 2048 to 2432,
       and the dead band then holds, so no step up comes and G stays at 2432. With one lighter subframe (count 128)
       between heavy ones, each gives one step up (G - 32) and four count steps back (G + 128), and G reaches 4095
       after 18 of them (13 under the final's rule).
     - high
     - A count step raises G only while G is at or below unity, and the CCDF step up lowers G towards unity.
     - ``RatchetTest.test_settles_near_unity`` (G 2080, against 2432) and ``test_lighter_subframes`` (G 2048 or
       2080, against 4095 after 18 and 13), each failing under the final's rule; bench
       ``loop_clip_and_loop_gain``, three runs of four count steps and a step up, G 2080 and back to 2048.
   * - E2
     - Releases 1.1 and 1.2 would share one model, one bench and one ``ID``, so neither could be tested or told
       apart. With the clipper off, T = 20000, G = 2080 and M = 150, the base gives (20256, 2080) and release
       1.2 gives (20256, 2048).
     - medium
     - Release 1.2 is a third revision of the model and the case generator, with its own bench patch and cases.
       The final's model, cases and bench stay as they are. ``ID`` reads 0x43465203.
     - The final's model tests and cases unchanged and passing. ``GainRuleTest.test_ccdf_step_up_returns_gain``
       and ``test_clip_off_is_base_but_gain``, ``ReleaseModelTest.test_clip_off_run_is_base_but_gain`` and
       ``test_identifier``. Every run of release 1.2's bench, which checks each executed ``ID`` read against
       0x43465203; bench ``loop_clip_and_loop_gain``, a step up with the clipper off.
   * - E3
     - The check of release 1.2's base layers compares against a rebuild of release 1.1, not against the released
       masks. No database or stream is committed, so a tool or thread-count change that moves one cell would pass
       the comparison while the base layers differ from the masks already made.
     - high
     - A committed digest of release 1.1's base layers (``eco/final/release_1.1_base_layers.txt``: every instance
       with master, place and orientation, fill included). The rebuilt release 1.1 must equal it before release
       1.2 is made from it.
     - ``make REVISION=final base-layers-check`` in ``make signoff`` and in CI up to commit ``8cfdc69``, and
       ``base-layers-check-bad``, a copy with one ``sg13g2_nand2_1`` moved one site, which fails on its row (run
       027).
   * - E4
     - The new step down was clamped at ``G_MIN`` alone. With ``G_MIN`` = 2400 and G = 2080 the sum 2048 is
       clamped up to 2400, so a step down raises G by 320, and with ``G_STEP`` = 512 and G = 2100, G falls to 1588.
     - medium
     - Where the step would take G under unity or under ``G_MIN``, G is kept.
     - ``GainRuleTest.test_g_min_above_unity`` and ``test_large_step``, each failing under the final's rule and
       giving 2400 and 1588 without the rule; bench ``loop_clip_and_loop_gain`` with ``G_MIN`` = 2400 and with
       ``G_STEP`` = 512.
   * - E5
     - The spare clusters as first written fail the flow and sign-off. A 20-cell cluster has about 47 inputs on
       one tie cell against a fanout limit of 8, a spare scan flop with a tied clock stops the scan stitcher, one
       tie level leaves an AOI21 or OAI21 usable only as a NAND, and a spare flop kept from repairs stops the tree
       builder.
     - medium
     - Ties of both levels, at most eight inputs each (six ties a cluster), plain reset flops that the stitcher
       skips, and gates and ties kept from repairs while the flops stay free.
     - Release 1.1's layout: the sign-off's electrical and structure checks pass, the scan shift runs through all
       eight chains, and the spare list with its tie nets is in run 027.

Review of release 1.0
---------------------

The findings of the review of release 1.0, on its hand-off, run records and layouts, with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The sign-off extracts with the kit's rules and scales capacitance by 1.12 and 0.88 in its SPEF headers,
       while the hand-off extracted with the platform's rules scaled per layer by the kit's maximum and minimum
       ratios. The chip team would time the block on parasitics other than those that signed it off.
     - medium
     - The hand-off copies the sign-off run's SPEFs, builds the timing views on them, and fails when that run is
       missing, did not pass, or read another DEF or stream.
     - ``make handoff``: each corner's view within 5 ps of the sign-off's worst port slacks; bad cases with a
       view built on another corner's SPEF, a run of another layout and a missing run (run 029).
   * - H2
     - The README names release 1.0 by the tag ``v1.0``, which the repository as it landed does not hold.
     - low
     - Each release is named by its commit hash as well.
     - README, release notes.
   * - H3
     - Mutant survivor 17 of the base and 18 of the final (the bridge's core-state synchronizer with its first
       stage inverted) stands on reasoning; no proof was tried.
     - medium
     - None in the design. The mutant resets the whole bridge on a ring reset alone. A proof at the specified clock
       ratio shows that the bridge takes, answers and passes on the same requests with the same request words;
       the response data after a ring reset is undecided, and no input within the specification was found that
       shows the mutant at the ports. It stays a listed survivor.
     - Run 026: ``state_sync_core_control`` and ``state_sync_core_request`` proved equivalent, the whole harness
       undecided (no difference in 359 steps, about 25 ring periods), ``state_sync_core_words`` failing as it
       must; in ``make mutant-equivalence``. The final's harness was not built.
   * - H4
     - In the base the core reset reaches ``u_regs`` through eleven cells in series (the test-mode mux and ten
       buffers, the last six ``sg13g2_buf_1`` with fanouts of 6 to 8), 3.2 ns from the synchronizer's output with
       0.33 ns slew at the end: a chain left by repair. Recovery slack is 3.33 ns, so nothing fails.
     - low
     - The base is kept as released. From release 1.1 the final builds both reset trees in a stage of its own
       (see the block specification, Reset distribution).
     - Run 027: the core tree reaches its loads 0.75 to 1.33 ns after the mux at the slow corner with slews under
       0.18 ns; recovery and removal pass in the sign-off.
   * - H5
     - The base's worst path, ``u_histogram.inc_bank`` to ``u_hist0`` ``B_DIN[13]`` (+0.538 ns slow), spends
       1.6 ns in two ``sg13g2_inv_1`` driving 83 and 109 fF on the long route into the SRAM column.
     - low
     - The cause is timing repair after the clock tree, which leaves one-drive cells on long wires where a path
       meets its estimate. From release 1.1 the final strengthens or buffers the weak drivers on paths into SRAM
       inputs (see the block specification, SRAM input drivers).
     - Run 027: the same path in release 1.1 from +2.05 to +2.27 ns, and the worst path into an SRAM input from
       +1.02 to +1.84 ns, with 7 drivers over 0.3 ns slew left of 106.

Review of the plan for release 2.0
----------------------------------

A review of the release 2.0 section of the specification, by a reviewer with no part in it, found three faults,
each fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gates built on the idle periods of the workload lose work that other writers do. A log read between
       strobes finds the log read register shut and returns the last word it held. After a core reset the loop's
       enable registers are 0, so its gate stays shut until the first strobe, the bank clear never runs and the
       second strobe's search reads a bank that was never cleared. ``CLIP_COUNT`` and the status flags are
       written by the core at the strobe, so a register-file gate opened only by frames keeps a stale count.
     - high
     - Each gate's enable is the OR of every condition under which a register of its group loads, from every
       writer that the specification names. The log read register opens after a log write or a granted ring
       read. The reset sets ``clear_busy``, which holds the histogram's and the loop's gates open until the
       clear pass is done. ``CLIP_COUNT``, the flags and the counts are read through the read multiplexer, not
       copied into gated registers.
     - Extra bench runs ``log_read``, ``hist_clear`` and ``clip_count`` with values from the interface
       specification, each seen failing on release 1.2's RTL with the fault it is aimed at planted; the
       power-intent check of every gate's enable terms.
   * - P2
     - Gating the ring node and the bridge loses transfers. A frame after an idle gap loses its header, because
       an enable taken from a register opens a cycle late. A write in flight when ``rst_n`` alone is asserted is
       never acknowledged if the bridge's core-side registers wait on an enable register that the core reset
       clears, and the core executes it after the reset.
     - medium
     - The ring node's input stage, both synchronizers and the bridge's toggles, payload and response stay on
       clocks without gates. An enable register is reset by the same reset as the registers it gates.
     - Release 1.2's bench (its ring and reset runs) on the 2.0 RTL and netlists; extra bench runs ``ring_gap``
       and ``reset_write``, each seen failing on a planted late header and a bridge that never answers.
   * - P3
     - A power-intent check that fails whenever an SRAM or a gated group is enabled while its unit is idle
       rejects correct traffic, such as a pulse load into an idle generator's inactive bank or a log read between
       strobes, and once loosened by hand it no longer catches an SRAM enable held high.
     - medium
     - The check is derived from the specified requesters: an SRAM enable only with a generator's pulse read, a
       granted ring access, a log write, a histogram sweep, clear or update, or a delay-line sample; a gate open
       only with one of its enable terms true.
     - Extra bench: the check passes on ``workload``, ``pulse_load``, ``log_read`` and ``log_traffic``, fails on
       a planted delay-line read enable held high and on two gate enables held high. It found the write-history
       gate of the first 2.0 RTL open with no forward due, which the RTL then fixed.

Review of releases 1.1 and 1.2
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A mutant draw with another seed on release 1.2 left six survivors with neither test nor proof: two that
       differ only with ``test_mode`` high, two SRAM read enables held high, the bridge address register loaded
       every cycle and a saturation bound moved by one.
     - medium
     - Each is answered on the 2.0 RTL, where the same draw (``--seed 2``) leaves six survivors and the signed-off
       draw seven: by a test in the extra bench of release 2.0 or a proof. The bench runs release 1.2 beside
       the release under test and compares every output in every cycle, also with ``test_mode`` high, and its
       power-intent check holds every SRAM read and write enable to a requester of its own.
     - Run 034: both ``test_mode`` mutants, the bridge's request and payload registers loaded every cycle
       and both pulse SRAM enable mutants fail bench runs (the read enable held high through a new read and
       write check); the saturation bound is proved equivalent. Listed: the bridge's core-state synchronizer
       inverted is seen only at a 90 ns core clock, and one lost reset (``access_done``) rests on an argument.
   * - K2
     - The hand-off views were held to the sign-off's port timing in the functional mode only.
     - low
     - The shift mode's views are written for each corner in a session of their own and held to the sign-off's
       shift port timing with the same tolerance; every input check that the sign-off times must be timed in the
       view.
     - ``make handoff`` (run 035): every view of the base and releases 1.1 and 1.2 within 3.1 ps of the
       sign-off in both modes; release 2.0's shift views time the hold of ``scan_in[7]`` 13 to 16 ps above the
       sign-off, over the tolerance, a listed miss (its port buffer moved 830 um from the pin; a trial layout
       with it at the pin came within 2.4 ps); a fast shift view on slow parasitics and the functional view in
       place of the shift view fail.
   * - K3
     - The kit's stricter antenna deck was not run on the streams of releases 1.1 and 1.2.
     - low
     - ``make antenna-strict`` builds the stricter deck at run time and runs it on a revision's stream.
     - No marker on the base and releases 1.1, 1.2 and 2.0 of run 035 (9 to 10 minutes each); a test stream
       with two long Metal1 antennas fails.

Review of release 2.0
---------------------

The findings of the review of release 2.0, on its layout, run records and hand-off, with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V2
     - Two intermediate netlists of release 2.0 stopped the layout: the reset tree stage on a second copy of
       the core reset's test-mode mux that synthesis made (step 6), and the clock tree stage on the tree
       builder's CTS-0900 with the ``sg13g2_buf_16`` root (step 7).
     - medium
     - The reset tree stage finds buffers, inverters and the test-mode mux by their Liberty functions, walks
       every repeater behind the synchronizer and folds copies of the mux into the first one's tree. The
       register trees of the final power revision try a second root cell (``sg13g2_inv_16``) where the tree
       builder stops short of the root.
     - Run 036: both netlists laid out to the final stage, each routed netlist proved equal to its RTL; the
       base and release 1.1 rebuilt byte for byte; three planted faults still stop the reset tree stage.
   * - V3
     - Release 2.0's net weights and port sizing read release 1.2's workload activity, which overstates the
       toggles of every register that 2.0 holds.
     - low
     - ``eco/final_power/activity.txt`` is written again from the power check of release 2.0's layout.
     - Run 037: 7,197 weighted nets in place of 12,640, global route from one track over to none, 24.38 to
       24.12 mW at sign-off.
   * - V4
     - The run records named no layout's worst paths, which the next release starts from.
     - low
     - ``make worst-paths`` lists ten setup paths at the slow corner and five hold paths at the fast one with
       depth, cell and wire shares and skew, timed with the sign-off's parasitics; ``make signoff`` runs it on
       every layout.
     - Run 037: the paths of the four layouts, each list's worst equal to the sign-off's to the picosecond.

Review of releases 2.1 and 3.0
------------------------------

One reviewer with no part in the plan read the requirements, the plan, the block specification and the run
records, and worked cases through the sections for release 2.1 (port buffers at their pins) and release 3.0
(the 150 MHz speed grade). Five faults and one low point, each fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A buffer-to-pin bound of 20 um cannot be met on the west edge, where the rows start 40.32 um inside the
       die, and on the north and south edges only two or three rows lie within 20 um of the die edge for the
       73 ``obs_in`` and 73 ``obs_out`` buffers.
     - high
     - The distance is measured from the core boundary that faces the pin, as a depth into the rows and a
       distance along the edge, both derived in the block specification (Release 2.1: port buffers at their
       pins): 20 um deep and 30 um along.
     - ``make port-buffers-check`` on every layout (run 037): release 2.1 passes after stitching, after the
       tree and routed, the observation buffers at most 7.6 um deep and 2.9 um along; the base and releases 1.1
       and 1.2 miss and are listed in ``signoff/pending`` with their figures.
   * - S2
     - The floorplan check reads the placed layout, which has no port buffers yet, and release 2.0's 830 um
       move came from the clock tree stage, so the new check would have passed on release 2.0.
     - medium
     - The check reads the layout after stitching, after the clock tree and routed, in ``make signoff`` and as
       far as CI lays out.
     - ``make port-buffers-check-bad``: a routed layout with one buffer moved 100 um fails on that buffer alone
       (in CI on the stitched layout); release 2.0's routed layout fails with seven misses (run 037).
   * - S3
     - Release 1.2's locked cases fix the landing cycle of ring writes for 7.5 ns; at 6.666 ns the phase between
       the clocks drifts and a correct RTL lands a write one sample later and fails them. The sequential check's
       harness allows five or six core edges a ring period, and 150 MHz needs six or seven.
     - medium
     - The locked bench runs at 7.5 ns on the 3.0 RTL and netlists. At 6.666 ns it runs cases generated with the
       period as a parameter, in which a phase-dependent landing accepts each landing that the specification
       allows. The harness allows five to seven edges.
     - ``make final-fast-locked-sim`` (12 runs pass at 7.5 ns on release 3.0's RTL, synthesized and routed
       netlists), the 12 runs of ``tests/cases/final_fast`` at 6.666 ns in release 3.0's sign-off, and
       ``make final-fast-bench-bad``: a run demanding the 7.5 ns landing and an RTL whose writes land a sample
       later both fail. The sequential check, with five to seven core edges a ring period, proves release
       3.0's RTL and release 2.0's equal to release 1.2's (run 039).
   * - S4
     - A timing wall taken on release 2.1's recovered layout reads every recovered path near -0.55 ns at
       6.666 ns whatever its depth, and sends them to the RTL.
     - medium
     - The wall is timed on release 2.1's netlist laid out through the ECO stage without recovery, and recovery
       runs last with its margin stated at 6.666 ns.
     - Run 038: the wall on the ECO stage's layout (82 endpoints, worst -0.299 ns) against the recovered one
       (156, worst -0.508 ns, 34 endpoints between -0.5 and -0.4 ns).
   * - S5
     - Release 2.0 uses 54.71% of the 55% cap, about 3,100 um2 left, and one 32-bit add split across a register
       adds about 1,100 um2.
     - medium
     - An area budget for the RTL and layout steps set from release 2.1's utilization; each patch records its
       flops and area; moving logic comes before adding registers; a budget overrun is listed, and the cap is
       not raised.
     - The block specification (Release 3.0, Area budget and Pipeline changes): 2,308 um2 from release 2.1's
       utilization, the three RTL changes at -12 registers in all; run 039: utilization with each change and
       each layout step, 54.7% on the last layout.
   * - S6
     - A leading SRAM clock was said to cost the SRAM inputs little setup; it costs its full value, since the
       enables need up to about 0.9 ns of setup, and the worst SRAM input path of release 1.1 comes to about
       +1.0 ns at 6.666 ns.
     - low
     - The lead is bounded by the SRAM input paths and stated per macro.
     - The block specification (Release 3.0, SRAM clock lead): lead and window of each macro on release 3.0's
       layout of run 039, the narrowest the read of ``u_gen[1].u_pulse`` 0.059 ns inside its window.

Faults at the subframe boundary and in the loop
-----------------------------------------------

Six faults of the base RTL, which every revision carried, were shown at the ports with a case each, L1 to L5
after release 3.0 and L7 after the first mends, and one fault of the project's port buffer check. Each loop fault
is mended at its cause in the base and in releases 2.2 and 3.1, and each bench part below fails on the RTL before
its mend (runs 042 and 043). Releases 1.1 and 1.2 carried L1 to L5 and are no longer delivered (L8).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A running stream with the strobe in the cycle that accepts x[8]: ``P_IN`` reads 0x00F and then 0x3E0
       for squares of 1, 2, 4 up to 512, and x[4] counts in neither subframe. The strobe's clear of the input
       power wins over the square added in that cycle, and the loop latches the sum without it.
     - high
     - The peak detector hands the loop the sum with that cycle's square, and the sum restarts at zero.
     - ``strobe_power`` part of ``reset_write_and_loop_edges`` (base) and ``clip_reset_and_loop_edges``
       (releases 2.2 and 3.1): the strobe in the cycle of x[7], x[8] and x[9].
   * - L2
     - Three peaks in one pulse window with two generators and the strobe in the cycle that accepts x[52]:
       ``PEAKS_DROPPED`` rises by one, and bits 23:16 of both log records read 0.
     - medium
     - A drop in the strobe's cycle starts the new subframe's count. The interface specification gives the
       subframe by the cycle of x[n+8]. The sample count and the clip count already restart with that cycle's
       sample.
     - ``strobe_drop`` part: the strobe in the cycle of x[51], x[52] and x[53], both records read.
   * - L3
     - A ring write to ``THRESHOLD`` that lands one or two cycles before a loop step is overwritten by a step
       from the older value (15256 read for 10643), and in a decision without a step the log records the
       older value.
     - high
     - The step, the rows that read T or G, and the log's T and G are formed in the log cycle from the
       registers as they stand then.
     - ``step_write`` part: ``THRESHOLD`` and ``GAIN`` written two cycles, one cycle and in the cycle before
       a step, and before a decision without a step; ``SweepTest.test_write_against_step``.
   * - L4
     - With the meter switched off after both channels were measured, the freshness row blocks every ACLR
       step, every CCDF step down and every count step for good: T stays at 17152 through twelve decisions
       with M above ``M_TARGET``.
     - high
     - The freshness row applies only while ``CTRL.meter_enable`` is high, and with L7 no other ACLR row does
       either.
     - ``meter_off`` part; ``StepTest.test_meter_off_drops_freshness`` and
       ``FinalRuleTest.test_meter_off_drops_freshness``.
   * - L5
     - Subframes without input power and strobes going on: the empty histogram gives M = 0, each decision
       steps T up by ``T_STEP_MAX``, and a pause drives T towards ``T_MAX``.
     - high
     - A subframe whose ``P_IN`` is zero takes no step. Log bit 27 records the jump test.
     - ``idle_pause`` part: eight subframes without input between traffic at the dead band, T held at 16384;
       ``StepTest.test_no_input_power`` and ``FinalRuleTest.test_no_input_power``.
   * - L6
     - ``make port-buffers-check`` passed any failure of a layout that ``signoff/pending`` lists, so a new
       miss there (a buffer on ``rst_n`` 500 um deep, a second load on a port net) went through.
     - medium
     - Each FAIL line is compared with ``signoff/port_buffer_misses.csv`` (port, kind and largest figure for
       each stage), and a miss not listed, a figure over its listed one or a listed miss no longer seen fails.
     - ``make port-buffers-listed-bad``: a buffer moved 100 um in a copy of the base's stitched layout (CI) and
       routed layout (``make signoff``) fails on that port alone.
   * - L7
     - With the meter switched off after both channels were measured, the ACLR rows still answer to the stored
       powers, which nothing renews. A stored power within the margin holds T at 17152 through twelve decisions
       with M above ``M_TARGET``. One just over the limit, with M at ``M_TARGET``, takes an ACLR step at every
       decision, T from 17152 to 20480 and G from 2048 to 1632 in thirteen. The final's HELD rows read the same
       stale result.
     - high
     - The decision's over-the-limit and within-margin results need ``CTRL.meter_enable`` high, so no ACLR row
       applies with the meter off. Log bit 26 then reads 0, and bit 25 still gives both channels measured since
       the reset.
     - ``meter_off_margin`` part: the limit set one eighth over the stored power, then twelve subframes at
       M = 150, T down by 256 from the second. ``meter_off_limit`` part: the limit one under the stored power,
       then thirteen subframes at M = ``M_TARGET``, T and G held. ``StepTest.test_meter_off_ignores_margin``,
       ``StepTest.test_meter_off_ignores_limit``, ``FinalRuleTest`` tests of the same names,
       ``MeterChannelTest.test_meter_off_after_lower_over`` and ``FinalModelTest.test_meter_off_releases_held``.
   * - L8
     - Releases 1.1 and 1.2 were still delivered with L1 to L5: at the ports of release 1.1 as built, ``P_IN``
       reads 0x00F and then 0x3E0 for the ``strobe_power`` case, T climbs from 16384 to 18176 over eight
       subframes without input, and a ``THRESHOLD`` write of 10387 one cycle before a step reads 15256.
     - high
     - Releases 1.1 and 1.2 are taken out of the build, the sign-off run, the hand-off and CI. Releases 2.2 and 3.1
       deliver the final revision with release 1.2's function and the mends. Their ECO and metal-change scripts
       stay in the tree and run at commit ``8cfdc69``.
     - ``make signoff`` and ``make handoff`` (run 043): the base, release 2.2 and release 3.1 alone, with
       release 1.2's locked bench and cases on release 2.2's RTL and on release 3.1's RTL and netlists.
