Run 021: size of the polar clipper and of the final netlist
===========================================================

The plan allowed the clipper about 2,500 cells. Before any layout we synthesized the clipper alone and the
whole final netlist at the slow corner (7.5 ns, 0.25 ns uncertainty, 5% derate) with the project's synthesis
script, in scratch copies that changed only the source list and the top. Three versions were measured.

The first version followed the specification with every pipeline register on a load enable. It came to 6,034
cells and 77,324 um2 for the clipper alone, and the final netlist to 37,447 cells and 522,736 um2 of standard
cells against the base's 31,042 cells and 444,829 um2, 17.5% more. Scaled from the base's 49.7% at freeze,
that is about 58% utilization, well over the target near 54%. The split by stage, from syntheses of the parts:

==================================================== ======== ===========================================
Part                                                 Cells    Note
==================================================== ======== ===========================================
stage 1, two exact 16-bit squares and registers      1,150    needed by the exact compare with CLIP_T^2
stage 2, sum, compare, normalize                     430
stage 3, table and interpolation, shifts by e        680
stage 4, the 12 x 12 scale product                   660
stage 5, two 12 x 12 products and their shifts       1,540
pipeline and threshold-square registers (536)        1,100    each with a load-enable multiplexer
==================================================== ======== ===========================================

Narrower arithmetic would change the specified results and their error bound, so we kept it and worked on the
registers. Commit ``cba6611`` clocks the clipper's five stages through a clock gate on the sample enable, in
place of 536 multiplexers, and shares the registers of stages 3 to 5 between a passing sample and the clipped
values that replace it. The clipper came to 5,034 cells and 64,462 um2, and the final netlist to 36,583 cells
and 511,034 um2, 14.9% over the base.

The remaining growth comes from the squares and the three products, which the exact compare and the 12-bit
scale need. The final revision may change everything but the outline, pins and macro placement, so commit
``4b07963`` also puts the wide registers of the other units behind clock gates where they load on an enable:
the register file, the peak detector's sample pipeline, ``cancel_sum``, the delay line's read capture, the
allocator, the loop controller, the generators' tap registers, the meter and the output register. Registers
behind a gate went from 1,358 under 4 gates to 3,140 under 61, and no register was added or removed.
Registers with a reset sit behind gates that also open while the reset is held, so they clear in simulation
as they would in silicon.

================================== =========== ====== ===== =================== =============
Netlist                            Commit      Cells  Gates Std-cell area (um2) Over the base
================================== =========== ====== ===== =================== =============
Base                               ``6b30e2d`` 31,042 3     444,829             n/a
Final, clipper on load enables     not kept    37,447 3     522,736             17.5%
Final, clipper behind a gate       ``cba6611`` 36,583 4     511,034             14.9%
Final, wide registers behind gates ``4b07963`` 31,763 61    470,950             5.9%
================================== =========== ====== ===== =================== =============

Scaled by area from a trial layout of ``cba6611`` (57.0% at global route), the last netlist should land near
53%. The synthesis estimate of every clipper stage meets 7.5 ns. The worst path of the whole netlist is still
the base's ring-reset path, which the estimate misses by 0.7 ns as it did in the base before layout.

Each step was checked before the next: the clipper's own bench against the specified formula (9,306 samples,
at and over the threshold, square timing), a cycle-by-cycle lockstep of the whole block before and after the
gates on random samples, strobes and ring traffic with resets (3 million cycles a seed, every register
compared), and the final's sign-off bench. Equivalence and gate-level runs of the final were not part of this
run.
