Run 011: scan chains, port buffers and the clock trees
======================================================

The stages ``stitch`` and ``cts`` ran on the six-SRAM placement of run 010 (``make cts``). Figures below
are from the flow's reports, at the slow corner unless a corner is named, on wires estimated from the
placement.

Scan chains
-----------

The stitch takes the scan flops of each clock from the timer, keeps each synchronizer's stages together in
data order, cuts the flops of ``clk`` into seven strips of equal count from west to east, and runs each
chain up the west half of its strip and down the east half, so that it starts and ends at the south edge
beside the scan ports. The chain order is in ``build/flow/reports/scan_chains.rpt``.

======= ========== ======= ======================
Chain   Clock      Flops   Flop-to-flop wire (um)
======= ========== ======= ======================
0       clk        502     14,225
1       clk        501     14,085
2       clk        501     12,559
3       clk        502     13,195
4       clk        501     13,597
5       clk        501     14,049
6       clk        501     13,011
7       ring_clk   333     7,669
======= ========== ======= ======================

Chains 0 to 6 differ by one flop. The script stops if a flop has no clock or two, if a synchronizer's stage
does not take the previous stage's output, or if a first stage ends a chain or is followed by anything but
its own second stage; each of the last two was seen to stop it once, with the stages of ``sync_2ff``
listed in reverse and with its second stage left out of the settings. A trace of ``build/flow/final.v``
through buffers and inverter pairs found every SCD pin on the previous flop's output and every
``scan_out`` port on its chain's last flop.

Placement had strung ``scan_en`` through 16 levels of buffers. The stitch takes that chain out and builds
a tree of clusters of at most eight loads, halved along the longer side, with one buffer at the port: eight
levels after the repair of slew, none with a fanout over 8. The same stage puts a buffer on each port that
switches (126 inputs and 124 outputs), which the first sign-off run found missing (run 013).

Clock trees
-----------

Without a bound on skew the tree builder spread the registers of ``clk`` over 0.62 to 1.52 ns. With
``-max_skew 0.1`` and clusters of eight, the register tree came out at 1.38 to 1.45 ns in the tree
builder's own figures. The SRAM clock pins are taken off ``clk`` while it is built, then hung on a buffer at
the clock port that starts a tree of their own (9 pins, 0.51 ns in the builder's figures). Two loops
then put buffers ahead of a tree's root: ``clk`` until the SRAM branch leads its registers' mean by
0.8 ns (none needed here), and ``ring_clk`` until its registers' mean reaches that of ``clk`` (seven
buffers), which scan shift needs (run 013).

========================================== ===================== =====================
Figure                                     After the tree        After repair
========================================== ===================== =====================
clk registers, latest arrival              1.471 to 1.545 ns     same
ring_clk registers                         1.499 to 1.517 ns     same
SRAM clock pins                            0.675 to 0.680 ns     same
SRAM lead over the clk registers' mean     0.838 ns              0.838 ns
Setup WNS / TNS, slow                      -0.549 / -18.291 ns   0.693 / 0 ns
Hold WNS, slow                             0.155 ns              0.320 ns
Setup WNS, fast                            2.607 ns              2.607 ns
Hold WNS / TNS, fast                       0.029 / 0 ns          0.100 / 0 ns
Cells                                      36,099                35,807
========================================== ===================== =====================

Repair ran after ``set ::clock_tree_built 1`` and a second reading of the constraints, with both corners
loaded and a hold margin of 0.1 ns. It added 44 hold buffers. With the SRAM branch in place no hold check
failed before repair; the worst, 0.029 ns at the fast corner, needed only the margin.
