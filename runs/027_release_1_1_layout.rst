Run 027: release 1.1 of the final revision, spare cells, reset trees and SRAM drivers
=====================================================================================

Release 1.1 lays the final revision out again with three stages of its own: spare cells after placement, the
reset trees, and stronger drivers on the paths into the SRAMs after the clock tree. The base does not have
these stages. Figures are the flow's own (slow corner for setup, extracted wires after routing) on the layout
of commit ``e96310e`` and later ones that changed only names of nets, and the sign-off's where marked.

Spare cells
-----------

The spares stage places 22 clusters of 24 cells (18 gates, two flip-flops, one tie high and five ties low),
15 on a 220 um grid and 7 round the registers of the loop controller, the ring node and the clipper, none in a
channel, a channel's mouth or the bay above ``u_log``. Legalizing them moved the cells around them by 27.6 um
at most (0.1 um on average) and left the half-perimeter wire length unchanged to the first decimal::

    spares: 19 keep-outs, 3 of them channel mouths
    spares: 24 cells a cluster (6 high and 36 low inputs on 1 and 5 ties), 290.3 um2, 26.9 x 11.3 um
    spares: 519 registers of u_loop.*, mean place (583.6, 993.7) um
    spares: 237 registers of u_ring_node.*, mean place (799.9, 1119.5) um
    spares: 445 registers of u_clipper.*, mean place (1182.6, 735.1) um
    spares: 22 clusters (15 on the grid, 7 by units), 528 cells, 6387 um2, 1.13% of the other cells' 564961 um2

The first version of the stage named each tie net after its tie cell, and the sign-off's netlist reader stopped
on a cell and a net of one name. The nets are now ``spare_NN_high_N`` and ``spare_NN_low_N``. The whole list,
each cell with master and place and each tie net with the inputs it holds, is ``027_spare_list.txt``
(``make REVISION=final spare-list``), and the picture shows the clusters in red:

.. image:: images/027_spares.png
   :width: 480
   :alt: Release 1.1 with its 22 spare clusters in red

Reset trees
-----------

In release 1.1 as first built, the core reset ran through 287 repair cells behind the test-mode mux, up to 11 in
series, and the ring reset through 47, up to 7. The reset-tree stage removes them and builds a tree by
splitting the loads in halves by place until no group holds more than eight. Seventeen clock-gate enables take
the core reset inverted and get a branch of their own.

=========================================== =========================== ============================
Routed, extracted (ns)                      Before                      After
=========================================== =========================== ============================
Core tree                                   287 repair cells, up to 11  232 buffers in 4 levels, and
                                            in series                   3 buffers and 1 inverter
Core, from ``stage2`` Q, slow / fast        0.49 to 3.46 / 0.20 to 1.43 1.00 to 1.56 / 0.42 to 0.65
Core, from the mux, slow / fast                                         0.75 to 1.33 / 0.32 to 0.56
Core slew at the loads, slow / fast         up to 0.393 / 0.173         0.08 to 0.18 / 0.04 to 0.08
Ring tree                                   47 cells, up to 7 in series 35 buffers in 3 levels, 1
                                                                        inverter
Ring, from ``stage2`` Q, slow / fast        0.41 to 2.09 / 0.17 to 0.86 0.79 to 0.89 / 0.33 to 0.37
Recovery from ``u_core_reset.stage2``,      2.99 / 5.52                 5.32 / 6.45
slow / fast
Removal from ``u_core_reset.stage2``,       0.82 / 0.30                 1.26 / 0.49
slow / fast
=========================================== =========================== ============================

A first version left the raw reset's port buffer to later repairs, and the clock-tree stage joined
``u_core_reset.stage0`` D straight to ``rst_n``, which failed the sign-off's port-buffer rule. The stage now keeps
that buffer. The sign-off's worst hold is now ``rst_n`` to ``u_core_reset.stage0`` D in the shift mode at the
fast corner, +0.041 ns (+0.099 ns in release 1.0, on another path). The flow does not repair it, since its
constraints take the reset as asynchronous, and the sign-off's shift mode times it against the port budget.

SRAM input drivers
------------------

Before its repair, the clock-tree stage's worst endpoints are the histograms' ``B_DIN`` pins (-0.90 ns), since
the SRAM clock leads by 0.8 ns. Its ``repair_timing -setup`` then made ``rebuffer10027`` (``inv_1``) and
``rebuffer10028`` (``inv_16`` at the pin), moved ``rebuffer3641`` to the driver's end as an ``inv_2`` and
downsized ``_29285_``, because it sizes for slack and area together. The SRAM-driver stage takes every path into
an SRAM input with less than 2.5 ns of slack and gives each driver over 0.3 ns of output slew its next stronger
cell, or a ``buf_4`` behind it. It changed 133 drivers in three rounds (112 stronger, 55 buffered).

==================================================== ========== ================= ==========
Routed, extracted, slow corner                       Before     Reset trees only  After
==================================================== ========== ================= ==========
``inc_bank`` to ``u_hist0`` ``B_DIN[13]`` (ns)       +2.050     +1.752            +2.269
Worst setup into an SRAM input (ns)                  +1.017     +1.261            +1.838
Drivers over 0.3 ns slew on those paths              106        102               7
Worst hold into SRAM inputs, fast / slow (ns)        0.147 /    0.147 / 0.337     0.155 /
                                                     0.343                        0.369
==================================================== ========== ================= ==========

Layout
------

=========================================== ========================= =========================
Figure                                      Release 1.0 (run 023)     Release 1.1
=========================================== ========================= =========================
Cells at synthesis                          31,763                    31,763 (spares not
                                                                      counted)
Utilization (sign-off), with spares         53.0%                     54.1%
Utilization without spares                                            53.5%
Global route overflow                       0                         0
Routed: setup slow, hold slow / fast (ns)   0.691, 0.301 / 0.100      0.726, 0.290 / 0.091
Router violations, antenna nets             0, 0                      0, 0
=========================================== ========================= =========================

The base's scripts changed (the scan-stitch and global-route stages read the final's new databases when told
to, and the stage hook names the new stages), and its rebuilt DEFs equal the release 1.0 ones byte for byte.

Digest
------

``make REVISION=final base-layers-write`` wrote ``eco/final/release_1.1_base_layers.txt`` from the routed DEF:
78,611 instances (6 SRAMs, 37,827 other cells and 40,778 fill cells) under one SHA-256 and one hash a row. Two
builds of release 1.1 from scratch gave the same digest. ``make REVISION=final base-layers-check-bad`` moves
the first ``sg13g2_nand2_1`` one site east and fails::

    base-layers: FAIL, build/final/flow/reports/moved_cell.def differs from eco/final/release_1.1_base_layers.txt
      instances 78611, released 78611
      row at y 427140: 432 instances, released 432

Unchecked here: the kit's stricter antenna deck on the stream, and a run at any other thread count.
