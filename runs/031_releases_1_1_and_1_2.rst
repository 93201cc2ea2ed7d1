Run 031: releases 1.1 and 1.2
=============================

A clean clone of commit ``94e3fe2`` ran ``make signoff SIGNOFF_FLAGS=--release``: the base, release 1.1 and
release 1.2 laid out from the sources, each signed off in full with the release bars and the record check, the
project's own checks on each routed netlist, and release 1.1 held to its released digest before release 1.2 was
made from it. It took 24 min 14 s.

.. code-block:: text

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 49.7% (540201 um2 of cells over 1087603 um2), final revision about 53.6%
   SIGNOFF PASS cfr_final: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 54.1% (588027 um2 of cells over 1087603 um2), final revision target 54.0%
   utilization without spare cells: 53.5% (6387 um2 of spares left out)
   base-layers: build/final/flow/final.def equals eco/final/release_1.1_base_layers.txt (78611 instances, sha256 98525c383e030f1d)
   SIGNOFF PASS cfr_final_gain: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 54.1% (588027 um2 of cells over 1087603 um2), final revision target 54.0%

The record check held every recorded figure of the three layouts (20, 21 and 21 items) within its bounds, and
every worst slack per mode and corner equals run 030's to the last digit printed (run 030's table). The commits
between the two runs changed documents, records, the mutant proofs, a report line of release 1.2's stage and
the hand-off's reading of the sign-off report, none of which changes a layout.

Releases 1.1 and 1.2 are commit ``94e3fe2``. Release 1.1's base layers are those of
``eco/final/release_1.1_base_layers.txt`` (SHA-256 ``98525c383e030f1d...``), which has not changed since commit
``e96310e``.

In the same clone, ``make handoff pins-check pins-check-bad handoff-check-bad`` (19 min 38 s) wrote the views of
the three layouts on the parasitics of these sign-off runs. Every view check passed, every corner's timing view
lay within 3.1 ps of its sign-off's port slacks, and the pins check found both releases' abstracts and pin orders
equal to the base's. Each bad case failed on its planted faults::

    pins check: build/handoff/final keeps the outline 1380 x 1171.8 um, 273 pins (271 signal) with their shapes
    on Metal2, Metal3, TopMetal1, the obstructions on those layers and the order of 271 pins of build/handoff/base
    pins check: build/handoff/final_gain keeps the outline 1380 x 1171.8 um, 273 pins (271 signal) ...
    pins-check-bad: the moved pin sf_strobe and the renamed pin ring_rst_n failed, as expected
    handoff-check-bad-final_gain: the run of another layout and the missing run failed, as expected

CI on a clean clone of the same commit, with the lock beside it (``.ci/run``): ``ci: 14 passed, 0 failed`` in
15 min 3 s.
