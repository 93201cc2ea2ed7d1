Run 035: release 2.0 with the base and releases 1.1 and 1.2
============================================================

A clean clone of commit ``a2806d4`` ran ``make signoff SIGNOFF_FLAGS=--release``: the four layouts built from
the sources and each signed off in full with the release bars and the record check, the project's own checks
on each routed netlist, release 1.1 held to its released digest, release 2.0's routed netlist proved equal to
its RTL through its placed netlist, its RTL proved equal to release 1.2's module by module, the planted change
of that proof seen failing, and release 2.0's own bench with its planted faults. It took 38 min 25 s.

.. code-block:: text

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfr_final: 31 passed; not applicable: rebuilt, levels, faults
   base-layers: build/final/flow/final.def equals eco/final/release_1.1_base_layers.txt (78611 instances, sha256 98525c383e030f1d)
   SIGNOFF PASS cfr_final_gain: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfr_final_power: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each                      (each of the four)
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 54.7% (595038 um2 of cells over 1087603 um2), final revision target 54.0%
   utilization without spare cells: 54.1% (6387 um2 of spares left out)
   routed equivalence 6.47 s                                             (EQUIVALENT)
   cfr: proved, 5 s                                                      (and the 15 modules below it)
   formal-equivalence-bad: the planted change in the delay line failed, as expected
   power bench: 14 runs, 0 failed; 15 planted faults, 15 seen failing

The base and releases 1.1 and 1.2 gave run 031's figures to the last digit printed. Release 2.0's equal those of
its record run (run 033, commit ``16c9a46``), which wrote its rows of ``runs/signoff.csv``:

================ =========================== =========================== ===========================
Mode             Slow, setup / hold (ns)     Typical                     Fast
================ =========================== =========================== ===========================
func             +0.281 / +0.307             +1.960 / +0.166             +2.418 / +0.085
shift            +24.258 / +0.262            +26.393 / +0.145            +27.589 / +0.069
================ =========================== =========================== ===========================

Power 24.26 mW (typical corner, workload run), static IR drop 2.98 mV (0.25%) on the worse rail, 32,636 cells at
synthesis, 54.7% utilization with the spares and 54.1% without, global route with no overflow, DRC 0 and LVS
clean.

.. image:: images/035_release_2_0.png
   :width: 560
   :alt: Routed release 2.0, SRAM column on the west edge

Stricter antenna deck
---------------------

``flow/antenna_strict.sh`` ran on the four streams of this clone, one core each: no marker in any of the deck's
31 rules on any layout, in 546 to 627 s and at most 2.0 GiB each.

Hand-off
--------

``make -k handoff pins-check pins-check-bad handoff-check-bad`` in the same clone wrote the views of the four
layouts on the parasitics of these sign-off runs, now with the scan shift mode's views, each corner in a
session of its own. Every view of the base and releases 1.1 and 1.2 lies within 3.1 ps of its sign-off in both
modes, and the pins check finds the abstracts and pin orders of releases 1.1, 1.2 and 2.0 equal to the base's.

Release 2.0's functional views pass. Its three shift views fail one check: each times the hold of
``scan_in[7]`` into the first register of the ring chain, ``u_ring_bridge.payload_write_data[19]``, later than
the sign-off does. Every other input check, the worst port figures and every output lie within the tolerance::

    FAIL cfr_shift_slow.lib input scan_in[7] hold slack exceeds the sign-off's by 16.1 ps
    FAIL cfr_shift_typ.lib input scan_in[7] hold slack exceeds the sign-off's by 15.8 ps
    FAIL cfr_shift_fast.lib input scan_in[7] hold slack exceeds the sign-off's by 13.3 ps

The sign-off's hold slack there is +1.141 ns at the slow corner. Its path runs from the port through
``scan_in_buffer_7``, which the clock tree stage's repair shrank to ``sg13g2_buf_1`` and which then drives its
long wire into the bridge with a 0.85 ns edge. Giving every quiet input buffer an edge of 0.5 ns at most
(``sg13g2_buf_4`` there) changed the excess to 13.3 to 18.0 ps, so the edge is not the cause, and that
change was taken out. The same repair had also moved the buffer 830 um north of its pin at the south edge,
where release 1.2 keeps it, so the port's own net runs 830 um before the buffer. A trial layout (a scratch
clone of ``b9e2d28`` whose tree stage keeps the scan input buffers out of the repair) left the buffer at its pin
as ``sg13g2_buf_2``, drew 24.244 mW and passed every sign-off check but DRC, which could not run because the
disk had filled. Its views came within 2.4 ps of the sign-off on every shift input check and within 2.9 ps on
every output, and its view check passed. The long port net is therefore the cause. The fix needs a new release
run of the four layouts, which was not made, so the miss stands in ``signoff/pending``.

The failed timing checks stop release 2.0's hand-off target before its view check, which was then run by hand
with the target's own command (``flow/handoff_check.tcl`` on ``build/handoff/final_power``): passed, 19 views,
39,065 nets with 343.5, 306.7 and 269.9 pF at the three corners. Its six constraint checks passed, and every
planted fault of ``handoff-check-bad`` failed on each of the four layouts. The whole command took 27 min 42 s
and ended non-zero on the three shift timing checks of release 2.0 alone.

CI
--

``.ci/run`` on a clean clone of ``a2806d4`` with the lock beside it passed in 17 min 43 s (``ci: 19 passed,
0 failed``), with another sign-off running beside it.
