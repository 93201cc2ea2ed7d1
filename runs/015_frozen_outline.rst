Run 015: the frozen outline, and a passing sign-off of the base revision
========================================================================

The outline was set from the routed layout of run 012, which used 42.2% of the free core area. Keeping the
core height, which the SRAM column and the band above it fix, the core width for 50% is 1323 um, and the run
used 1330 um (derivation in the block specification, section Floorplan). The layout was rebuilt with
``make layout`` in 42 s on 8 threads, from commit ``bac21c8``'s RTL, and the whole sign-off then ran with
``--record`` in 13.4 minutes.

.. image:: images/015_placed.png
   :width: 480
   :alt: Placement in the frozen outline

============================================ =============== ===============
Figure                                       Run 012/014     Run 015
============================================ =============== ===============
Die (um)                                     1550.4 x 1171.8 1380.0 x 1171.8
Aspect ratio                                 1.32            1.18
Utilization (cells without fill over free)   42.2%           49.6%
Setup slack, slow corner (ns)                0.623           0.409
Hold slack, fast corner (ns)                 0.066           0.056
Clock skew at the registers (ns)             0.153           0.177
Wire length (mm)                             2000            1940
Power, workload run (mW)                     39.05           38.83
Static IR drop, worse rail                   n/a             0.07% (0.84 mV)
Router violations, DRC markers, LVS          0, 0, clean     0, 0, clean
============================================ =============== ===============

The utilization figure is the floorplan check's (540,214 um2 of cells over 1,087,603 um2 on the flow's
final DEF, 49.7%) and the sign-off's cell area (539,543 um2) over the same free area (49.6%). The sign-off's
own ``utilisation_pct`` of 64.1% counts the macros in. The IR drop is computed with the feed points of the
integration notes: each crossing of a TopMetal1 stripe with an assumed chip TopMetal2 strap of the same
rail, straps every 100 um per rail.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 60 s
   PASS  slack        42 of 42 items passed, 71 s
   PASS  sdc          21 of 21 items passed, 132 s
   PASS  gatesim      24 of 24 items passed, 157 s
   PASS  ir           2 of 2 items passed, 254 s
   PASS  lvs          11 of 11 items passed, 321 s
   PASS  rtl          7 of 7 items passed, 344 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the routed netlist of this run: the scan shift simulation through all
eight chains (``make scan-check SCAN_NETLIST=build/flow/final.v``: chains 0 to 6 of 502 or 503 flops, chain
7 of 333), the four-state simulation (``make xsim-check``), and the utilization check. Each of them was also
seen to fail on its planted bad input. The rtl check proves 13,103 of 13,453 compare points; the other 350,
bits of the generator products, rest on 20,000 random cycles, as the sign-off notes.
