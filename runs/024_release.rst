Run 024: release 1.0
====================

A clean clone of commit ``6703aa4``, tagged ``v1.0``, ran ``make signoff SIGNOFF_FLAGS=--release``: both
layouts from the sources, the whole sign-off of each revision held to the release bars, and the project's own
checks on each routed netlist. It took 15 min 34 s.

.. code-block:: text

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 49.7% (540201 um2 of cells over 1087603 um2), final revision about 53.6%
   floorplan check: passed, build/flow/final.def
   SIGNOFF PASS cfr_final: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 53.0% (576272 um2 of cells over 1087603 um2), final revision target 54.0%
   floorplan check: passed, build/final/flow/final.def

The record check held every recorded figure of both revisions (20 and 21 items) within its bounds, and the
figures equal those of run 023 to the last digit printed: setup slack 0.538 and 0.673 ns, hold slack 0.077
and 0.099 ns, 31,042 and 31,763 cells at synthesis, 37.9 and 31.1 mW. Every commit between the two runs changed
documents, records, tests of the model or the mutant proofs, none of which the layouts read.

The hand-off views and the identical-pins check were not part of this run. They ran on the layouts of run 023,
built from the same sources, with ``make handoff pins-check pins-check-bad handoff-check-bad`` (8 min 45 s):
every view check passed for both revisions, the pins check found the two abstracts and pin orders identical
(outline 1380 x 1171.8 um, 273 pins with their shapes on Metal2, Metal3 and TopMetal1, the obstructions on those
layers, and the order of all 271 signal pins), and each bad case failed on its planted faults.
