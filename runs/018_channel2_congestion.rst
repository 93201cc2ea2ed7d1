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

Residual overflow
-----------------

The four tracks over the adjusted capacity that the flow above left were all vertical, and the final
revision, placed with the same settings, ended 8 tracks over on 8 gcells. We rebuilt both revisions from
commit ``921fe89`` with the changes below. The final revision's RTL is ``eco/final`` as of commit ``4b07963``,
31,769 cells after synthesis against the base's 31,048. The runs with other seeds were made from
commit ``a447de2``, whose flow up to global route is the same.

Cause
~~~~~

The grid joins each TopMetal1 stripe to every Metal1 rail under it with a stacked via, and the via
generator filled the 4 um crossing with ten cuts side by side. Every rail under a stripe therefore carried
landing pads 4 um wide on Metal2 to Metal5, and the global router counted 7 vertical tracks in a gcell under
a stripe where it counts up to 22 in a clear one. With a stripe every 25 um, that took an eighth of the
vertical capacity of the core:

.. code-block:: text

   ten cuts   Metal2  Vertical  274732  162956  40.69%      Metal4  Vertical  273177  235473  13.80%
   two cuts   Metal2  Vertical  313676  186610  40.51%      Metal4  Vertical  312121  268537  13.96%

Two of the four gcells lay under stripes. The other overflow sat at the two corners where the traffic
round the column's east end turns: beside u_log's east end, where nets from the band come down to u_log's
pins and channel 2's nets turn north, and at u_hist1's north-east corner, where the nets between channel 3
and the band turn west along the band's bottom rows. Most of the latter belonged to the histogram. Global
placement counted the wires of its registers straight through u_hist1 and put them in the bottom rows of
the band above it, between x = 300 and 700 um. Their nets to both banks then went east along channel 3,
up past u_hist1 and back west under the band, where the rows at x = 730 um were full.

The router stops once every edge over the adjusted capacity still has free tracks (GRT-9010), so a
one-track excess at such a corner stays whatever the iteration limit. With 100 rounds and the early end
off, it stopped at the same 21st round with the same overflow.

Fix
~~~

The rails join the TopMetal1 stripes through vias of two cuts (``add_pdn_connect -max_columns``). The
router then counts 18 vertical tracks under a stripe. The stripes, which are the block's supply pins, keep
their layer, width, pitch and offset. The PINS section of the grid's DEF is identical to the one before,
and so are the special nets but for the via names and the short fills that the grid generator adds to
bring a pad up to the minimum area (on Metal5 before, on Metal3 now).

Placement puts the histogram's 282 registers, all of its cells that keep a name, into an inclusive region
east of the mouth of channel 3. It is 200 um wide and reaches from 70 um under the top of u_hist0 to the top
of u_hist1 (x = 844.8 to 1044.8 um, y = 588.6 to 877.9 um). The nets between the band above the column
and channel 3 fell from 176 to 69 in the base and from 165 to 62 in the final revision.

The placer's routability aim is now 90% of the capacity in place of 100%. It judges routes before the
scan chains (3,859 flops), the clock trees and the repairs exist, which all come after it.

Neither placement change helps much alone, and neither does the grid change. Placed with other seeds:

========================================= ===================== =====================
Flow                                      Base, seeds 1 to 5    Final, seeds 1 to 5
========================================= ===================== =====================
Run 018                                   4, 10, 8, 9, 5        8, 7, 6, 8, 11
Two-cut vias only                         0, 1, 1, 0, 2         2, 4, 2, 1, 6
Histogram region and 90% aim only         1, 1, 1, 0, 1         0, 1, 0, 5, 5
All three                                 0, 0, 0, 0, 0         0, 1, 0, 0, 0
========================================= ===================== =====================

With seeds 6 to 10 the final revision ended 1, 0, 1, 0 and 1 tracks over, and the base 0 in the four runs
that reached global route.

Results
~~~~~~~

============================================ =============== =============== =============== ===============
Figure                                       Base, run 018   Base, now       Final, run 018  Final, now
============================================ =============== =============== =============== ===============
Overflow at global route (tracks, gcells)    4, 4            0, 0            8, 8            0, 0
Vertical tracks under a stripe (per gcell)   7               18              7               18
Nets between the band and channel 3          176             69              165             62
Global route: setup WNS, TNS (ns)            0.670, 0.000    0.646, 0.000    0.618, 0.000    0.562, 0.000
Global route: hold, slow / fast (ns)         0.242 / 0.063   0.289 / 0.087   0.327 / 0.075   0.320 / 0.089
Global route wire length (mm)                2645            2655            2683            2689
Cell area at global route (um2)              541,482         540,201         579,089         576,272
Utilization at global route                  49.8%           49.7%           53.2%           53.0%
Routed: setup WNS, TNS (ns)                  0.669, 0.000    0.722, 0.000
Routed: hold, slow / fast (ns)               0.269 / 0.073   0.307 / 0.096
Router violations, antenna violations        0, 0            0, 0
Static IR drop, VDD / VSS (mV)               1.03 / 1.06     1.90 / 1.83
============================================ =============== =============== =============== ===============

Timing is the flow's own, as above. Utilization is the cell area over the 1,087,603 um2 free of macros and
halos. The base's routed layout went through the new ECO stage, which found nothing to mend. The IR drop is
sign-off's static figure with the feed points of the integration notes (``signoff run signoff/cfr.toml
--only grid,ir,routing``). The run 018 figure was taken on the routed layout that run 018's flow had left
in the build folder:

.. code-block:: text

   overflow 0 tracks over the adjusted capacity in 0 congested gcells
   slow  setup WNS   0.646  TNS     0.000   hold WNS   0.289  TNS     0.000
   fast  setup WNS   2.549  TNS     0.000   hold WNS   0.087  TNS     0.000
   PASS  routing      6 of 6 items passed
   ir drop/VDD pass 0.15808 % (at most 3), 1.9 mV at input8137 (900.93, 1156.51)
   ir drop/VSS pass 0.15242 % (at most 3), 1.83 mV at input8159 (881.245, 1160.25)

The worst drop doubled and stays near a twentieth of the 3% bar. The two cuts meet the technology LEF's
least cut count, which asks for two only on wires 1.4 um wide or more, and keep a spare cut in every via.
The kit's KLayout deck ran on the base's GDS for the Via1, ViaN, TopVia1, Metal1 and MetalN tables and
found nothing. A count of the merged shapes on Metal1 to Metal5 found none under the minimum area.

``make check-floorplan`` passed in both revisions (48.7% and 51.9% of the free area at placement), and in
the base ``make check-floorplan-bad`` failed on its three faults.

We also tried the following with the two-cut vias, some of them with an earlier copy of the final RTL, and
dropped them:

- the placer given the router's layer adjustments, 1 to 5 tracks over at each of seeds 1 to 5
- the observation bus's registers in a region east of the corridor, which over ten seeds took the final
  revision from 25 to 9 tracks and left the base at 8
- the bay opened again beside u_hist1, 2 to 8 tracks over
- soft strips along the band's bottom and beside u_log's east end, no better than the vias alone
- vias of one cut with Metal2 and Metal4 at minimum width, which gained 1% of Metal2

Open points
~~~~~~~~~~~

The final revision has little margin. At four of ten seeds it ended one track over, in the band's bottom
rows west of the corridor (x = 706 to 734 um) or under u_log's east pins (x = 806 to 814 um, where the
router counts 4 tracks into the pin row). Its RTL is still changing.

With seed 6 the base stopped at scan stitching. The placer's timing repair put a buffer between the first
two stages of ``u_ring_bridge.u_core_side_reset``, whose first stage also drives other logic, and the
stitching refused the synchronizer. Nothing keeps the repairs off the nets between synchronizer stages.

The final revision was not routed, and no sign-off was run on it. On the base, sign-off ran only grid, IR
drop, routing, placement, macros and antenna, which all passed. Its timing, the kit's full deck and LVS were
not run. The block specification's sections Floorplan and Power grid do not yet describe the histogram
region or the two-cut vias.
