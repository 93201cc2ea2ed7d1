Run 001: first synthesis and the generator count
================================================

We synthesized the complete base RTL at the slow corner (1.08 V, 125 C) with the functional constraints,
once for each accepted generator count, and took the cell count from the synthesis report
(``build/flow/synth/cell_counts.txt``, or ``build/size/gN/out/cell_counts.txt`` for the other counts). The
count includes the SRAM macros, buffers and tie cells.

============ ========== ================ ============ ========================
Generators   Cells      Area (um2)       Flip-flops   Distance from 30,500
============ ========== ================ ============ ========================
2            31,274     885,862          3,842        774
3            35,345     988,336          4,176        4,845
4            40,913     1,107,702        4,588        10,413
============ ========== ================ ============ ========================

Each generator adds about 5,000 cells (four 16 x 12 multipliers, the tap counter and its pulse SRAM),
which matches the architecture's estimate. The rest of the design came out about 4,500 cells over the first
estimate, mostly in the register file and ring node (about 3,200 cells) and in the ACLR meter.

The count nearest the planned 30,500 is at two generators, so ``GENERATORS`` is 2. The block then holds six
SRAMs: two pulse tables, the delay line, two histogram banks and the log. The floorplan keeps the SRAM column
of the plan with the third pulse table's slot left out.

The three netlists come from commit ``e780873`` with only the package constant changed, run from the
repository root with ``make synth`` for three generators and the same synthesis script on a copy of the RTL
for the other two.
