Run 041: release 3.0 with the base and releases 1.1, 1.2 and 2.1
=================================================================

A clean clone of commit ``51552ac`` ran ``make signoff SIGNOFF_FLAGS=--release``, which now builds and signs off
five layouts: the base, releases 1.1, 1.2 and 2.1, and release 3.0 at 6.666 ns. 
It ran 64 min 5 s and ended with status 0::

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfr_final: 31 passed; not applicable: rebuilt, levels, faults
   base-layers: build/final/flow/final.def equals eco/final/release_1.1_base_layers.txt (78611 instances, sha256 98525c383e030f1d)
   SIGNOFF PASS cfr_final_gain: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfr_final_power: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfr_final_fast: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each                      (each of the five)
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout   (each of the five)
   utilization: 54.7% (595203 um2 of cells over 1087603 um2)            (release 3.0; 54.1% without spares)
   port-buffers-check: base misses, as listed in signoff/pending          (also final, final_gain; 2.1 and 3.0 pass)
   routed equivalence 7.99 s (2.1), 7.35 s (3.0)                          (EQUIVALENT)
   final-fast-locked-sim: 12 runs at 7.5 ns on build/final_fast/flow/synth/cfr.v, 0 failed
   final-fast-locked-sim: 12 runs at 7.5 ns on build/final_fast/flow/final.v, 0 failed
   cfr: proved                                                            (2.1 and 3.0 against 1.2, every module)
   formal-equivalence-bad: the planted change in the delay line failed, as expected
   power bench: 16 runs, 0 failed; 18 planted faults, 18 seen failing   (on 2.1 and on 3.0)

Release 3.0's sign-off, with the record check against its rows of ``runs/signoff.csv``:

================ =========================== =========================== ===========================
Mode             Slow, setup / hold (ns)     Typical                     Fast
================ =========================== =========================== ===========================
func             +0.059 / +0.290             +1.342 / +0.149             +1.696 / +0.062
shift            +24.644 / +0.290            +26.732 / +0.149            +27.846 / +0.062
================ =========================== =========================== ===========================

Power 26.59 mW on the workload run at 150 MHz (limit 31.8 mW), static IR drop 1.94 mV (0.16%), 32,446 cells at
synthesis, 54.7% utilization with the spares and 54.1% without, DRC 0 and LVS clean, 150.0 MSPS and 54 samples of
delay. The bench at 6.666 ns passes its 12 runs with ring writes landing at sample 6 or 7. Every DEF and routed
database of the five layouts equals the one built in the working tree, and those of the first four equal run
037's.

Power by unit, from ``flow/power_breakdown.py --period 6.666`` on this sign-off run, against release 2.0's (run 033)
at the same energy per cycle (times 7.5 / 6.666):

======================= ============== ===================== ========
Unit                    Release 3.0    Release 2.0 at 150    Change
                        (mW)           MHz (mW)              (mW)
======================= ============== ===================== ========
``u_delay`` (SRAM)      4.555          4.714                 -0.16
Clock tree              4.174          4.224                 -0.05
``u_hist1`` (SRAM)      3.155          3.274                 -0.12
``u_meter``             2.513          2.702                 -0.19
``u_peak_detector``     2.251          2.372                 -0.12
``u_obs_pipe``          2.084          1.506                 +0.58
``u_hist0`` (SRAM)      1.759          1.823                 -0.06
``u_clipper``           1.466          1.523                 -0.06
``u_histogram``         1.019          1.032                 -0.01
Total                   26.59          27.29                 -0.70
======================= ============== ===================== ========

The observation bus draws 0.58 mW more, as its first bank now stands under the north pins and the bank-to-bank
wires cross the block at 0.5 toggles a cycle. The meter's narrower mixer and the detector's clamp save 0.31 mW.
Every clock gate's enable meets setup at the slow corner by 0.617 ns or more (``u_loop.u_clip_counter_gate``)
and hold at the fast corner by 0.297 ns or more (``u_histogram.u_read1_gate``).

.. image:: images/041_release_3_0.png
   :width: 560
   :alt: Routed release 3.0, SRAM column on the west edge

Release 3.0's figures equal those of its record run (run 039, the flow and RTL of ``b9e7fa7``), and the four
other layouts gave run 037's figures.

Hand-off
--------

``make handoff-base handoff-final_fast handoff-check-bad-final_fast`` in the same clone wrote release 3.0's views on
the parasitics of its sign-off run and checked them against it, with its own functional constraints at
6.666 ns (12 min 36 s, status 0). The base's views were written for the pins comparison. Release 3.0's views
lie within 2.7 ps of its sign-off on every figure and output, and within 2.3 ps on every input check of the
shift views, in ps:

============ =========== ========== ============ =========== =================== ====================
Mode, corner Input setup Input hold Output setup Output hold Largest, any output Largest, input check
============ =========== ========== ============ =========== =================== ====================
func, slow   +1.8        -0.9       -2.0         -0.0        2.7
func, typ    +0.4        -0.8       -1.4         +1.8        1.9
func, fast   -0.3        +0.1       -0.4         +0.8        1.1
shift, slow  +0.5        -0.9       -0.1         -0.0        2.7                 2.3
shift, typ   +0.8        -0.8       -0.4         +1.8        1.9                 1.2
shift, fast  +0.1        +0.1       -0.7         +0.8        1.1                 0.7
============ =========== ========== ============ =========== =================== ====================

``flow/compare_pins.py`` finds release 3.0's abstract and pin order equal to the base's, and every planted
fault of ``handoff-check-bad-final_fast`` failed::

    handoff check: passed, 19 views in build/handoff/final_fast
    cfr_func_*.sdc: slow, typ, fast, clocks clk 6.666 ns, ring_clk 40.0 ns
    pins check: build/handoff/final_fast keeps the outline 1380 x 1171.8 um, 273 pins (271 signal) ...
    handoff-check-bad-final_fast: the run of another layout and the missing run failed, as expected

What was not run
----------------

* The hand-off views of the base, releases 1.1, 1.2 and 2.1 were written in this clone only for the base, which
  release 3.0's pins are compared with. The four layouts are byte for byte those of run 037, whose views passed.
* The stricter antenna deck was not run on release 3.0's stream.
* Release 3.0's layout reads release 2.0's workload activity, taken at 133 MHz.
