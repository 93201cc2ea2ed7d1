Run 030: sign-off of the base and of releases 1.1 and 1.2
=========================================================

A clean clone of commit ``1efb2cf`` ran ``make signoff SIGNOFF_FLAGS=--record``: the base, release 1.1 of the
final revision and release 1.2, each laid out from the sources, signed off in full and checked with the
project's own scan shift, four-state and utilization checks, with release 1.1 held to its released digest
before release 1.2 was made from it. It took 53 min 40 s and renewed ``runs/signoff.csv`` for the final and
release 1.2; the base's recorded figures did not change.

.. code-block:: text

   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN PASS: 8 chains shifted 96 pattern bits each
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 49.7% (540201 um2 of cells over 1087603 um2), final revision about 53.6%
   SIGNOFF PASS cfr_final: 30 passed; not applicable: rebuilt, levels, faults, record
   SCAN PASS: 8 chains shifted 96 pattern bits each
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 54.1% (588027 um2 of cells over 1087603 um2), final revision target 54.0%
   utilization without spare cells: 53.5% (6387 um2 of spares left out)
   base-layers: build/final/flow/final.def equals eco/final/release_1.1_base_layers.txt (78611 instances, sha256 98525c383e030f1d)
   SIGNOFF PASS cfr_final_gain: 30 passed; not applicable: rebuilt, levels, faults, record
   SCAN PASS: 8 chains shifted 96 pattern bits each
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 54.1% (588027 um2 of cells over 1087603 um2), final revision target 54.0%

Worst slack from the sign-off reports, in ns:

========================= ================================ ================================ ================================
Mode, check               Base (slow / typ / fast)         Release 1.1                      Release 1.2
========================= ================================ ================================ ================================
func setup                +0.538 / +2.253 / +2.613         +0.653 / +2.241 / +2.607         +0.605 / +2.241 / +2.607
func hold                 +0.318 / +0.171 / +0.091         +0.294 / +0.157 / +0.086         +0.294 / +0.157 / +0.086
shift setup               +24.81 / +26.85 / +27.98         +25.33 / +27.12 / +28.09         +25.33 / +27.12 / +28.09
shift hold                +0.317 / +0.171 / +0.077         +0.176 / +0.094 / +0.041         +0.176 / +0.093 / +0.041
========================= ================================ ================================ ================================

================================ ================== ================== ==================
Figure                           Base               Release 1.1        Release 1.2
================================ ================== ================== ==================
Cells at synthesis               31,042             31,763             31,789
Cell area, spares included       540,201 um2        588,027 um2        588,027 um2
Utilization, with / without      49.7%              54.1% / 53.5%      54.1% / 53.5%
spares
Power, workload run              37.9 mW            31.5 mW            31.5 mW
Static IR drop, worse rail       1.90 mV (0.16%)    1.93 mV (0.16%)    1.93 mV (0.16%)
Wire length                      1.965 m            2.019 m            2.023 m
Global route overflow            0                  0                  0
================================ ================== ================== ==================

Release 1.2's worst setup is the patch's path into ``gain_sum[12]`` (run 028). The worst hold of both releases is
``rst_n`` to ``u_core_reset.stage0`` D in the shift mode at the fast corner (run 027). Release 1.1's ``frozen``
check kept the base's ports, pins, pin order and outline, and release 1.2's kept release 1.1's base layers as
well (0 changes each). DRC (862 rules), LVS, routing, antenna, grid and IR passed on all three.

The base's layout database is byte for byte that of release 1.0, and its figures equal run 024's. The release
1.1 figures differ from release 1.0's by the spares, the reset trees and the SRAM drivers (run 027).

Not part of this run: the hand-off views and the pins check (run 029 and 031), the kit's stricter antenna deck,
and the mutant proofs (``make mutant-equivalence``, runs 019, 025 and 026).
