Run 018: congestion at the mouth of channel 2
=============================================

Global route of the run 017 layout ended 65 tracks over the adjusted capacity on 64 gcell edges, most of
them at the east end of channel 2, where run 015 had 5. Detailed routing was clean, but the final
revision adds logic on the east side at the height of channel 2, so we looked for the cause and rebuilt the
base revision with ``make final`` from commit ``6b30e2d``'s netlist. The die, the pins, the rows and the six
SRAMs of the floorplan DEF are the same as in run 017. Only its placement blockages changed.

Cause
-----

The overflow was horizontal, in the last 60 um of channel 2 and across all its rows, where Metal3 and Metal5
are the only layers that run east. On the global routes 299 nets crossed the channel at x = 806.4 um, about
20 more than its adjusted capacity there. The pins of u_pulse1 and u_log account for about 250 of them.

The rest came from the strips along the pin edges. Of the 1,109 cells in channel 2's strips, 496 touched no
pin of the channel's SRAMs: read multiplexers and registers of the register file, loop registers and timing
repair buffers. Their nets left the channel 359 times. Global placement counts wire length straight through
the macros, so the strips also took cells of channels 1 and 3: 71 nets joined channel 2 to channel 1 and 37
to channel 3, and each of them went out through two mouths. The same effect filled the bay east of u_hist0 and
u_hist1, above the east end of u_log, with 270 cells, among them the register file's read capture of channels
1 and 2 (``access_read_data``, ``log_word`` and the word registers). Their nets went round u_log's east end, the
corridor that also carries the traffic between channel 2 and the band above the column.

Closing channel 2's strips alone moved its cells into channel 3. Global route then ended 35 tracks over,
and 217 nets crossed the mouth of channel 3 against 167 before.

Fix
---

The floorplan stage now puts a soft placement blockage over each of the six strips and over the bay east of
u_hist0 and u_hist1, from u_log's halo up to the band. Global placement leaves them empty. Ties, pin buffers,
hold buffers and the repairs of later steps still go there, beside the pins. These blockages go in after the
pins. Created ahead of the pin placer, which reads blockages, they moved 223 of the 271 pins.

With these areas closed, the cells need 0.61 of the area left open, above the fixed target of 0.55, so the
placer's target density is now ``uniform``. It spreads the cells evenly over the open area, as the raised
target did before, and it follows the final revision's extra cells.

The global route stage puts a buffer beside any SRAM input whose slew on the global routes stays above the
repair's aim (80% of the SRAMs' 0.595 ns). An earlier layout of this run had u_hist0's ``B_ADDR[0]`` at 0.63 ns
after extraction, fed by a gate 260 um from the pin whose own inputs came round u_hist1 with 1.4 ns edges, and
the slew repair could not mend it. In the layout of this record the step found no such pin. The stage also
writes the overflow into ``grt_summary.rpt``, from the congestion report of the last route. An old report is
deleted first, since the router writes none when no edge is over capacity.

Results
-------

============================================ =============== ===============
Figure                                       Run 017         Run 018
============================================ =============== ===============
Overflow at global route (tracks, edges)     65, 64          4, 4
Nets across channel 2 at x = 806.4 um        299             204
Nets across channel 1 and channel 3 mouths   207, 167        191, 111
Nets between channels (1-2, 2-3)             71, 37          22, 6
Cells in channel 2's strips (ties)           1,109 (360)     630 (360)
Cells there that touch no SRAM pin           496             32
Global route: setup WNS, TNS (ns)            0.586, 0.000    0.670, 0.000
Global route: hold, slow / fast (ns)         0.238 / 0.066   0.242 / 0.063
Global route wire length (mm)                2812            2645
Cell area at global route (um2)              545,227         541,482
Routed: setup WNS, TNS (ns)                  0.773, 0.000    0.669, 0.000
Routed: hold, slow / fast (ns)               0.260 / 0.072   0.269 / 0.073
SRAM clock lead over the registers (ns)      0.872           0.798
Router violations, antenna violations        0, 0            0, 0
Utilization (cells without fill over free)   50.1%           49.8%
============================================ =============== ===============

Timing is the flow's own, at the slow corner for setup, with global routes or extracted wires. The nets across
a mouth were counted from the global route guides on Metal3 and Metal5. The routed setup slack fell by
0.10 ns. The worst path is now in the loop controller, and the read capture of u_pulse1 follows at 0.706 ns.
The read capture registers of channels 1 and 2 now stand east of the mouths, and the SRAM branch came out
0.07 ns less ahead of the registers.

To tell the change from the spread of placement, we ran global placement with other seeds. Run 017's flow is
on the left, this run's on the right.

====== ========================= =========================
Seed   Overflow, WNS, fast hold  Overflow, WNS, fast hold
====== ========================= =========================
1      65, 0.586, 0.066          4, 0.670, 0.063
2      71, 0.581, 0.056          10, 0.622, 0.088
3      73, 0.422, 0.057          8, 0.630, 0.068
4                                9, 0.666, 0.075
5                                5, 0.618, 0.074
====== ========================= =========================

.. code-block:: text

   overflow 4 tracks over the adjusted capacity in 4 congested gcells
   slow  setup WNS   0.670  TNS     0.000   hold WNS   0.242  TNS     0.000
   fast  setup WNS   2.733  TNS     0.000   hold WNS   0.063  TNS     0.000

   utilization: 49.8% (541493 um2 of cells over 1087603 um2), final revision about 53.8%
   floorplan check: passed, build/flow/final.def

``make check-floorplan`` passed on the placed DEF and ``make check-floorplan-bad`` failed on its three faults,
as it should. The die area, the pins, the rows and the six macros' lines of the new floorplan DEF equal run
017's, compared line by line.

Open points
-----------

Global route still ends 4 tracks over, not at zero. The four gcells are vertical: three beside the east end of
u_log, where the nets between channel 2 and the band turn north, and one beside the north-east corner of
u_hist1, where the band meets the bay. Most of their nets pass through without a pin within 14 um (42 of 51),
and each gcell still has free tracks in the full capacity. Two lie under TopMetal1 supply stripes, where the global router counts 7 of the 22
vertical tracks. Over five seeds the overflow was 4 to 10 tracks, all at these two corners. Global routing
without timing weights left the same 4 tracks, and a Metal4 adjustment of 0.05 in place of 0.1 left 5 on
the same gcells, so neither was kept.

The fast-corner hold at global route is 3 ps under run 017's, still above the repair's margin of 0.05 ns.
The block specification's section Floorplan still describes the strips as the place of the read capture
registers and the input drivers.

Sign-off was not run on this layout, and neither were the GDS stream, the scan shift and the four-state
simulation. The final revision has not been placed with these settings.
