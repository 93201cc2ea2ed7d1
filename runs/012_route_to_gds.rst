Run 012: global and detailed route, and the stream
===================================================

``make layout`` took the design of run 011 through global route, detailed route, the final database and
the stream. From scratch, synthesis included, the whole run took 40 s on 8 threads in a clean copy of the
work tree, and gave the same final DEF byte for byte as the run in the work tree.

========== ========= ========================================
Stage      Time (s)  Cells after it (without fill)
========== ========= ========================================
synth      5.7       30,876 in the netlist, SRAMs included
floorplan  0.6
scan swap  0.2
pdn        0.4
place      4.3       35,217
stitch     0.9       35,414
cts        7.8       35,807
grt        3.1       36,023
route      4.9       36,023, with 58,836 fill cells
final      2.0       36,023
gds        5.2
========== ========= ========================================

At global route the flow repairs slew with a margin of 20% and hold with a margin of 0.05 ns on the global
routes (185 buffers, 31 hold buffers), then routes the touched nets again. The overflow is 18 tracks over
the adjusted capacity on 18 gcell edges, all with free tracks, at the macro corners named in run 010.
Antenna repair on the global routes found nothing. Filler cells (``sg13g2_fill_8`` down to ``_1``, no
decap cells) go in before detailed routing.

The detailed router started from 354 violations and reached none at its sixth iteration, in 4.9 s. On the
detailed routes it found 107 antenna violations and cured them with layer changes; ``check_antennas``
then finds no net and no pin. Signals use Metal2 to Metal5 only.

========================= ================ ================ ================ ================
Corner                    Setup WNS (ns)   Setup TNS (ns)   Hold WNS (ns)    Hold TNS (ns)
========================= ================ ================ ================ ================
slow, global routes       0.351            0                0.216            0
fast, global routes       2.606            0                0.056            0
slow, extracted           0.664            0                0.267            0
fast, extracted           2.637            0                0.074            0
========================= ================ ================ ================ ================

The worst path at global route is the recovery check of a loop controller register's reset; on the
extracted wires it is a generator's multiplier into ``product_ii``. On the extracted wires the registers
of ``clk`` arrive at 1.344 to 1.506 ns, those of ``ring_clk`` at 1.461 to 1.472 ns and the SRAM clock pins
at 0.576 to 0.597 ns, a lead of 0.842 ns over the mean of ``clk``.

The stream (``flow/gds.py`` in KLayout) reads the DEF with every LEF named by its full path and the kit's
layouts of the cells and SRAMs, and stops if any placed master has no layout; with the two-port SRAM's
layout left out of its list it stopped on ``RM_IHPSG13_2P_256x32_c2_bm_bist``, as it should. ``build/flow/final.gds``
holds the top cell ``cfr`` with its wires and vias on every layer from Via1 to Via4. Standard-cell area
without fill is 542,217 um2 over 1,283,413 um2 of core less macros, a utilization of 42.2%.

The timing repair after the tree rebuilt 341 cones of logic and swapped pins on 76 cells. The project's
equivalence job, run by hand on a netlist written from ``build/flow/final.odb`` without the ``scan_out``
ports, proved it equal to the RTL with ``scan_en`` held at 0 (``EQUIVALENT``, the 58,836 fill cells
dropped). ``make equivalence`` on the placed netlist passed as well, in 4.9 s.
