Jabuticaba-CFR interface specification
======================================

This page states what is seen at the block's ports and registers, closely enough to write a testbench from it.
The block's function and its numbers are in the block specification, and the figures here are not repeated
there.

Ports
-----

================================ ===== ======= ============ ==========================================
Port                             Dir   Width   Clock        Meaning
================================ ===== ======= ============ ==========================================
``clk``                          in    1                    core clock, 7.5 ns
``ring_clk``                     in    1                    ring clock, 40 ns, asynchronous to ``clk``
``rst_n``                        in    1       ``clk``      core reset, active low
``ring_rst_n``                   in    1       ``ring_clk`` ring reset, active low
``s_axis_tvalid``                in    1       ``clk``      input sample valid
``s_axis_tdata``                 in    32      ``clk``      I in 15:0, Q in 31:16
``sf_strobe``                    in    1       ``clk``      one-cycle pulse at each 1 ms subframe
``m_axis_tvalid``                out   1       ``clk``      output sample valid
``m_axis_tdata``                 out   32      ``clk``      I in 15:0, Q in 31:16
``obs_in_valid``                 in    1       ``clk``      observation bus of another block
``obs_in_data``                  in    72      ``clk``
``obs_out_valid``                out   1       ``clk``      the same, two cycles later
``obs_out_data``                 out   72      ``clk``
``ring_in_valid``                in    1       ``ring_clk`` ring word valid
``ring_in_sof``                  in    1       ``ring_clk`` first word of a frame
``ring_in_data``                 in    16      ``ring_clk``
``ring_out_valid``               out   1       ``ring_clk``
``ring_out_sof``                 out   1       ``ring_clk``
``ring_out_data``                out   16      ``ring_clk``
``scan_en``                      in    1                    scan shift enable
``test_mode``                    in    1                    bypasses the reset synchronizers
``scan_in``                      in    8                    chain inputs
``scan_out``                     out   8                    chain outputs
================================ ===== ======= ============ ==========================================

Sample streams
--------------

An input sample is accepted in every cycle in which ``s_axis_tvalid`` is high. There is no ``tready``, and the
block never refuses a sample outside reset. For every accepted sample exactly one output sample leaves. With a
valid on every cycle, y[n] is on ``m_axis_tdata`` in the cycle in which x[n+54] is on ``s_axis_tdata``. With
gaps, the output transfer that follows input transfer x[m] by two cycles carries y[m-52], so the delay counted
in samples stays 54. The output is never valid without an input two cycles earlier.

The block samples ``rst_n`` at each rising edge of ``clk`` and acts on it three edges later (see `Resets`_).
While the core is in reset it drops input samples and holds ``m_axis_tvalid`` and ``obs_out_valid`` low. The
first sample accepted after the reset is x[0], and the first output transfer carries y[0]. Input transfers
x[0] to x[51] therefore produce no output transfer.

``sf_strobe`` is a one-cycle pulse. It is accepted unless a histogram sweep or the clear pass after a reset is
still running, in which case it is ignored and ``STATUS.strobe_missed`` is set. A strobe is accepted when it
comes at least 282 cycles after the last accepted one, and one that comes sooner is ignored and sets
``STATUS.strobe_missed``. A strobe in the first 255 cycles after the core reset ends, counting the first cycle
out of reset as one, is ignored. The loop's step, the log record and ``MEASURED`` are updated 282 cycles after
an accepted strobe.

The subframe ends at the strobe. An output transfer that appears on ``m_axis`` no later than the cycle after the
strobe counts in the old subframe's histogram, sample count and adjacent-channel power, and a later one in the new
subframe. Input power counts every input sample once, in the subframe in which the third input sample after it is
accepted, and an input sample accepted in the strobe's own cycle counts as after the strobe. So with the input idle
around a strobe after x[m], ``P_IN`` of the closing subframe ends with x[m-3]. A dropped peak x[n] counts in the
subframe in which x[n+8] is accepted, and in the new subframe when x[n+8] is accepted in the strobe's own cycle.

``obs_out_valid`` and ``obs_out_data`` repeat ``obs_in_valid`` and ``obs_in_data`` two cycles later. During a
core reset ``obs_out_valid`` is low.

Register ring
-------------

A frame is four 16-bit words on consecutive valid cycles, the first marked by ``ring_in_sof``.

====== ========================================================================
Word   Content
====== ========================================================================
0      header
1      address (16 bits)
2      data, bits 31:16
3      data, bits 15:0
====== ========================================================================

======== ========= =================================================================
Bits     Field     Values
======== ========= =================================================================
15:14    op        01 read, 10 write; 00 and 11 execute nothing and give BAD
13       done      set by the node that executed the frame
12:11    status    00 OK, 01 REFUSED, 10 BUSY, 11 BAD
10:6     reserved  passed on unchanged
5:0      hops      nodes still to pass before the target
======== ========= =================================================================

Each word leaves ``ring_out`` exactly 12 ring cycles after it arrived, with its ``sof`` and ``valid``.

======================================= ===========================================================
Incoming header                         Outgoing frame
======================================= ===========================================================
done = 1                                unchanged
done = 0, hops > 0                      hops decremented, the rest unchanged
done = 0, hops = 0                      done = 1 and the status set; a read's data words carry the
                                        read data, or zero with any status but OK; a write's data
                                        words pass unchanged
======================================= ===========================================================

Status values:

========== ================================================================================
Status     Given when
========== ================================================================================
OK         the access was executed
REFUSED    the core was in reset, or a write named a pulse bank that a busy generator holds
BUSY       the frame arrived while this node's previous access was still outstanding; nothing
           was executed
BAD        the op is not read or write, the address is not mapped, or a write named a
           read-only register
========== ================================================================================

A read or write while the core is in reset is REFUSED whatever its address, and ops 00 and 11 give BAD then
too.

A frame for this node whose four words do not arrive on consecutive cycles is not executed. Its header leaves
marked done with BAD, and its other words pass unchanged. Two frames for this node must be at least 12 ring
cycles apart, start to start. A second frame closer than that may leave with BUSY and is then not executed.
Frames for other nodes may follow each other without gaps.

Registers
---------

Every register is 32 bits wide. Unused bits read as zero and ignore writes.

========== ================= ====== =============== ==============================================================
Address    Name              Access Reset           Fields
========== ================= ====== =============== ==============================================================
0x0000     ``ID``            RO     0x43465201      block identifier and revision
0x0001     ``CTRL``          RW     0               0 enable, 1 loop_enable, 2 commit, 3 meter_enable
0x0002     ``STATUS``        RO     0               0 bank_sel, 1 pulses_valid, 2 commit_pending,
                                                    3 strobe_missed (write 1 to clear), 4 sweep_busy, 5 clear_busy
0x0003     ``THRESHOLD``     RW     16384           15:0 T
0x0004     ``GAIN``          RW     2048            11:0 G, Q1.11
0x0005     ``T_MIN``         RW     4096            15:0
0x0006     ``T_MAX``         RW     32767           15:0
0x0007     ``G_MIN``         RW     0               11:0
0x0008     ``G_MAX``         RW     4095            11:0
0x0009     ``T_STEP_MAX``    RW     256             15:0
0x000A     ``G_STEP``        RW     32              11:0
0x000B     ``CCDF_PROB``     RW     7               15:0, probability times 65536
0x000C     ``M_TARGET``      RW     160             7:0, bin
0x000D     ``ACLR_LIMIT``    RW     0xFFFFFFFF      31:0
0x000E     ``JUMP_SHIFT``    RW     2               3:0
0x000F     ``NCO_FREQ``      RW     0x29AB          15:0, 20 MHz at 122.88 MSPS
0x0010     ``PEAKS``         RO     0               qualified peaks since reset, saturating
0x0011     ``PEAKS_DROPPED`` RO     0               peaks that found no idle generator, saturating
0x0012     ``P_IN``          RO     0               input power of the last subframe
0x0013     ``P_LOWER``       RO     0               latest lower-channel power
0x0014     ``P_UPPER``       RO     0               latest upper-channel power
0x0015     ``MEASURED``      RO     0               7:0 M, 31:16 subframe number
0x0016     ``ACLR_MARGIN``   RW     2               3:0, margin below ACLR_LIMIT as a right shift
========== ================= ====== =============== ==============================================================

The final revision adds these registers at addresses that the base leaves unmapped, where the base answers BAD
with read data zero like any other unmapped address:

========== ================= ====== =============== ==============================================================
Address    Name              Access Reset           Fields
========== ================= ====== =============== ==============================================================
0x0017     ``CLIP_T``        RW     32767           15:0, clipping threshold, on the scale of T
0x0018     ``CLIP_LIMIT``    RW     65535           15:0, clip count above which the loop steps
0x0019     ``CLIP_STEP``     RW     64              15:0, T step of a count-driven step
0x001A     ``CLIP_COUNT``    RO     0               15:0, clipped samples of the last subframe, saturating
========== ================= ====== =============== ==============================================================

It also reads 0x43465202 in ``ID``, uses ``CTRL`` bit 4 as ``clip_enable``, and sets ``STATUS`` bit 6
(``clip_hold``) and bit 7 (``target_unreachable``) from the clip code of the last decision. In the base these
bits read as zero and ignore writes. ``CLIP_COUNT`` is latched at each accepted strobe, and the clip flags change
with the loop's step 282 cycles later. A write to ``CLIP_T`` takes effect at most 18 cycles after it is executed
(see the block specification, Polar clipper).

Release 1.2 of the final revision keeps the final's ports, registers and log record. It changes only the loop's
gain steps (see the block specification, Loop controller in release 1.2) and the value of ``ID``:

================================ ============
Revision and release             ``ID``
================================ ============
base                             0x43465201
final, releases 1.0 and 1.1      0x43465202
final, releases 1.2, 2.x and 3.x 0x43465203
================================ ============

Releases 2.0, 2.1 and 3.0 behave as release 1.2 at every port in every cycle, and releases 2.2 and 3.1 as
release 1.2 with the loop's mends (block specification, Releases 2.2 and 3.1), which ``ID`` does not show.
Releases 3.0 and 3.1 run the core clock at 6.666 ns, and a ring write there lands one sample later in some phases
of the two clocks, as the block specification's Landing of a ring write allows.

Writing 1 to ``CTRL.commit`` sets ``commit_pending``. Bit 2 of ``CTRL`` reads ``commit_pending``.
``STATUS.strobe_missed`` is sticky and is cleared by writing 1 to it. Writing any other ``STATUS`` bit has no
effect and completes with OK.

The loop writes ``THRESHOLD`` and ``GAIN`` at its steps. A ring write to either register in the same cycle as a
step completes with OK, but the step's value is kept and the ring write is lost. A write that lands in an earlier
cycle is the value that the step starts from. Steps happen only at the end of a sweep, so a host that writes these
registers more than 300 cycles after a strobe never meets one. A write to any other register that the loop reads,
the bits of ``CTRL`` included, may or may not apply to a strobe's decision when it lands within 282 cycles after
that strobe.

Pulse tables and log
--------------------

======================================== ====== ===============================================================
Address                                  Access Content
======================================== ====== ===============================================================
0x1000 + 0x80 g + 0x40 b + k             RW     tap k (0 to 63) of bank b of generator g: {4'b0, p_Q, 4'b0, p_I}
0x2000 + 2 r + h                         RO     log record r (0 to 63), half h (0 bits 31:0, 1 bits 63:32)
======================================== ====== ===============================================================

The block has two generators (``GENERATORS`` in the RTL package), so addresses from 0x1100 up to the log are
not mapped. Tap writes change only the 32 bits of the tap, and the 4'b0 fields of a tap read as zero and
ignore writes. A write to the bank that a busy generator holds completes with REFUSED and changes nothing. A
write to the active bank while no generator holds it is executed, and takes effect at the next peak. Reads of a
pulse table never disturb a playing pulse.

Log record, written once per accepted strobe at record number (subframe number modulo 64):

======== ================================================================ ===============================================
Bits     Base revision                                                    Final revision
======== ================================================================ ===============================================
63:48    T after the step                                                 the same
47:36    G after the step                                                 the same
35:28    M, the measured bin                                              the same
27       input power jumped (the jump test, whichever row is taken, also  the same
         in a skipped decision)
26       ACLR over the limit, as the decision takes it (0 while           the same
         ``CTRL.meter_enable`` is low)
25       ACLR valid (both channels measured since the reset, also while   the same
         ``CTRL.meter_enable`` is low)
24       skipped (first strobe after reset, or loop off)                  the same
23:16    peaks dropped in the subframe, saturating                        the same
15:8     subframe number, bits 15:8, from 0 after a reset                 clip count of the subframe, saturating at 255
7:6      subframe number, bits 7:6                                        clip code: 00 none, 01 COUNT, 10 HELD,
                                                                          11 UNREACHABLE
5:0      subframe number, bits 5:0                                        the same
======== ================================================================ ===============================================

T and G are the values of ``THRESHOLD`` and ``GAIN`` in the cycle of the log write, after the decision's step
if it takes one.

Requests that meet
------------------

================================================== ================================================================
Case                                               Outcome
================================================== ================================================================
ring access to a pulse table while its generator   the generator reads first; the ring access waits for a cycle in
reads                                              which the generator does not read, and the pulse is unchanged
same-bin samples in the histogram, back-to-back     each sample counts once; the counts equal a sequential update
or one apart
same-bin samples straddling a strobe               each counts in the bank of the subframe in which it left
strobe during a sweep or the clear pass            ignored; ``strobe_missed`` set; the sweep completes
commit with pulses in flight                       pulses in flight finish on the bank they latched; at the next
                                                   accepted strobe a peak x[n] plays the new bank when x[n+8] is
                                                   accepted after the strobe's cycle, and the old bank when x[n+8]
                                                   is accepted in that cycle or before
commit in the cycle in which a strobe is accepted  the commit stays pending and takes effect at the next accepted
                                                   strobe
commit while one is already pending                one bank change, at the next accepted strobe
pulse-table write and a core reset                 a write that reached its SRAM before the reset took hold
                                                   reports OK; one that did not reports REFUSED and changes nothing
ring write to a held bank                          REFUSED, nothing changes
loop step and ring write to ``THRESHOLD`` or        the loop step wins; the ring write completes with OK and is lost
``GAIN`` in one cycle
log write and ring read of the log in one cycle    the log write goes first; the read completes a cycle later
access while the core is in reset                  REFUSED
access while the ring side is in reset             the frame is dropped; ``ring_out_valid`` is low
frame for this node while the previous one is       BUSY, not executed
outstanding
================================================== ================================================================

Resets
------

========================================= =====================================================================
Reset                                     Effect
========================================= =====================================================================
``rst_n`` alone                           core registers to reset values; outputs low; input samples dropped;
                                          ring accesses REFUSED; histogram cleared in the 256 cycles after the
                                          reset ends; no loop step at the first strobe; no peak cancelled until
                                          a commit takes effect; in the final revision the clip count and
                                          ``CLIP_COUNT`` cleared and the clipper's threshold back to 32767
``ring_rst_n`` alone                      ring node cleared, ``ring_out_valid`` low, incoming words dropped;
                                          the core and its registers keep running
both                                      everything, including the bridge between the clocks
========================================= =====================================================================

Each reset is sampled by its own clock. Call e the first edge at which the port is sampled low. Edge e+1 is
the last at which the block starts an SRAM access or a bridge load, and just after edge e+2 its registers clear,
so the outputs of that domain go low then. Release takes the same steps: with f the first edge at which the port
is sampled high, the registers leave reset just after edge f+2, and edge f+3 is the first that accepts an input
sample or a ring word. On this page the reset ends at edge f+2, and the first cycle after it is the one that
edge f+3 closes. A reset of one domain must be held for at least four cycles of its clock, and at power-up both
resets must be held together for at least eight ``ring_clk`` cycles so that the bridge between the clocks is
cleared.

After a core reset the block refuses an access that lands (the fifth rising ``clk`` edge after its request's
``ring_clk`` edge) at edge f+3 or earlier, and executes one that lands at f+4 or later. After a ring reset a
word with ``ring_in_sof`` taken at edge f+3 starts a frame.
