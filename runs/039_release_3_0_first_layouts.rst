Run 039: release 3.0, first layouts at 6.666 ns
===============================================

Release 3.0 is the final revision at 150 MHz (``REVISION=final_fast``). This run took it from the timing wall of
run 038 to a layout that passes every sign-off check at 6.666 ns but the record, which needs its first recorded
figures. It is not a release: the hand-off, the mutants of the changed modules, the SRAM clock lead per macro and
the release run of the five layouts are still to come.

First layout
------------

The unchanged RTL (release 2.0's), synthesized for 6.666 ns and laid out with release 2.1's flow, met setup at the
sign-off by +0.185 ns and hold by +0.091 ns. Its repairs took utilization from release 2.1's 54.8% to 55.5%, over
the cap of 55%. Placement already landed 0.5 points above release 2.1's (52.9% against 52.4%), and the clock tree
and the routed layout added 2.6 points to it where release 2.1's added 2.4. Timing closed, and area did not. Every later step was judged by the area it saved at the setup it kept.

The layouts of one function vary. Two texts of the same logic (a clamp written with ``?:`` and with ``|``) gave
cell areas 2,700 to 3,300 um2 apart (0.25 to 0.3 points) at the end of the flow, because synthesis and the
repairs take other routes through them. Single-layout differences under about 0.3 points were therefore not
credited to a change.

RTL changes
-----------

Each change was made on release 2.0's RTL alone and laid out at four threads against the same flow without it
(sign-off slack, utilization of the routed layout with the spares).

===================================== ============ =========== ============ ========= ===========================
Change                                Setup before Setup after Utilization  Registers Proofs and benches
                                      (ns)         (ns)        (%)
===================================== ============ =========== ============ ========= ===========================
Clipper: shift by lc behind ``held5`` +0.185       +0.303      55.5 to 55.1 +8        module proved; benches pass
Peak detector: ratio clamped in       +0.185       +0.119      55.5 to 55.2 -1        module proved; benches pass
stage 6
ACLR meter: products to bit 7 with    +0.185       +0.173      55.5 to 55.0 -19       module proved; benches pass
a borrow, energy cleared at the dump
Loop: jump test on a stored           +0.185       +0.124      55.5 to 54.9 0         not proved (bounded 26
difference                                                                            cycles), left out
Generators: Booth digits of the       +0.185       +0.130      55.5 to 55.4 0         not proved (bounded 7
excess in the excess-take stage                                                       cycles), left out
Generators: tap select decoded early  +0.185       +0.164      55.5 to 55.6 0         proved; no gain, left out
===================================== ============ =========== ============ ========= ===========================

Each kept change is its own patch commit on ``eco/final_fast/rtl.patch`` (``4d82b9b``, ``904020b``, ``49bb455``).
The sequential check proves every module of the three together equal to release 1.2's at the ports, ``cfr``
included. The meter's stage-1 change of the energy, tried alone, made synthesis share the AND term of the core
reset's test-mode mux with other logic, and the reset tree stage stopped on it ("_30923_/B1 of the cell behind
the synchronizer comes from no port"); the kept version does not. The clipper's stage 1 (the squares), whose only
spare slack is in ``cancel_sum``, another module, was left as it is, as were the generators' multiply, whose
neighbours have no slack, and the detector's wire-bound stages 3 and 8.

Layout changes
--------------

================================================= ============ ============ ===========================================
Layout (clipper and detector changes unless told) Setup, sign- Utilization  Note
                                                  off (ns)
================================================= ============ ============ ===========================================
Release 2.1's flow at 6.666 ns                    +0.182       55.5%        recovery at 0.25 ns in the flow's
                                                                            extraction added cells
Repairs give slack beyond their aims to area      +0.040       55.1%        worst path ``obs_in_data[48]`` into the
                                                                            first observation bank at the south edge
With the meter's change, the first observation    +0.059       54.7%        worst path an SRAM read of
bank below its pins, third root cell                                        ``u_gen[1].u_pulse``
================================================= ============ ============ ===========================================

The repairs' setting gives each stage's slack beyond its aim back as area: on one stitched layout, the clock
tree stage ended at 54.9% with it and 55.5% without, 0.08 ns lower in the flow's own estimate. It took the first
observation bank's input wire, which crossed the block from its north pins to the bank at the south edge, down to
+0.04 ns. A region just under the pins moved that crossing to the bank-to-bank path, which has a whole cycle.
With the meter's change the register trees failed to close with both root cells of release 2.1 (CTS-0900), and a
third, ``sg13g2_buf_8``, closed them.

Sign-off of the last layout
---------------------------

``signoff run signoff/cfr_final_fast.toml --record`` on the last layout (the flow and RTL of ``b9e7fa7``) wrote
release 3.0's first rows of ``runs/signoff.csv``::

    SIGNOFF PASS cfr_final_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=32446 power_mw=26.586 period_ns=6.666 setup_slack_ns=0.059453 hold_slack_ns=0.062329
             throughput_msps=150.02 free_utilization_pct=54.726

================ =========================== =========================== ===========================
Mode             Slow, setup / hold (ns)     Typical                     Fast
================ =========================== =========================== ===========================
func             +0.059 / +0.290             +1.342 / +0.149             +1.696 / +0.062
shift            +24.644 / +0.290            +26.732 / +0.149            +27.846 / +0.062
================ =========================== =========================== ===========================

Power 26.59 mW on the workload run at 150 MHz (typical corner), against the limit of 31.8 mW and release 2.1's
24.12 mW at 133 MHz (27.14 mW at the same energy per cycle). Static IR drop 1.94 mV (0.16%) on VDD. 32,446 cells
at synthesis (2.1: 32,636), 54.7% utilization with the spares and 54.1% without, DRC 0 and LVS clean. The bench
at 6.666 ns passes its 12 runs in the sign-off, ring writes landing with sample 6 or 7. The rtl check leaves 443
compare points of the clipper's and generators' products to random cycles.

The worst setup paths at the slow corner (``make worst-paths``) are the read of ``u_gen[1].u_pulse`` into its
capture registers (+0.059 ns, one buffer behind the macro's pin driving 0.21 pF), the generators' first multiply
(+0.067 ns, 28 cells), the loop's ACLR near band (+0.091 ns) and the meter's mixer (+0.164 ns): with the repairs
giving slack back as area, the worst paths of every group end within 0.1 ns of one another. The SRAM clock pins
lead the register mean by 0.886 to 0.898 ns, and each macro's lead lies inside the window that its read and its
inputs allow (block specification, Release 3.0, SRAM clock lead).

The sequential check proves release 3.0's RTL equal to release 1.2's at the ports from reset, every module and
``cfr``, with five to seven core edges a ring period. Release 2.0's own bench passes its 14 runs on release 3.0's
RTL in lockstep with release 1.2, and its 15 planted faults fail. Release 1.2's locked bench and cases pass
unchanged at 7.5 ns on release 3.0's RTL and on its synthesized and routed netlists
(``make final-fast-locked-sim``).

What is open
------------

* The SRAM clock lead is one figure for all six macros (0.876 ns over the register mean at the slow corner); it is
  not yet stated and bounded per macro (review finding S6).
* Mutants of the three changed modules have not been drawn apart from the sign-off's own draw, which left release
  2.0's survivors and none in the changed modules.
* The layout reads release 2.0's workload activity, taken at 133 MHz, so its toggles per cycle read 11% low at
  6.666 ns.
* ``make signoff`` and CI do not yet build release 3.0, and its hand-off views are not written: the hand-off takes
  one functional constraint file for every layout.
* The reset tree stage still stops on a test-mode mux merged into an AND-OR cell, seen on a trial netlist.
