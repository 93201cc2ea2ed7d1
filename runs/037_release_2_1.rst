Run 037: release 2.1, port buffers at their pins
================================================

Release 2.1 is release 2.0's RTL laid out again with every port's buffer at its pin and held there, with the
layout reading release 2.0's own workload activity. A clean clone of commit ``bf8f3e7`` ran ``make signoff
SIGNOFF_FLAGS=--release`` in 45 min 39 s, then ``make -k handoff pins-check pins-check-bad handoff-check-bad``
in 34 min 4 s, both ending with status 0. A first clone, of ``a39b921``, had stopped after the four sign-offs
at the routed equivalence proof, whose netlist writer could not take the scan outputs off a port net that the
layout now keeps out of repairs. ``bf8f3e7`` frees those nets first and changes nothing else.

What moved release 2.0's port buffers
-------------------------------------

The layout of release 2.0 (rebuilt from ``a2806d4``, 24.257 mW as released) was run through its clock tree stage
again with a trace after each layout command on the two scan input buffers that its views had shown far from
their pins::

    TRACE repair_design: scan_in_buffer_7 at 1115.52 11.34 sg13g2_buf_2
    TRACE repair_design: scan_in_buffer_0 at 973.44 11.34 sg13g2_buf_2
    TRACE repair_timing: scan_in_buffer_7 at 1109.76 839.16 sg13g2_buf_1
    TRACE repair_timing: scan_in_buffer_0 at 958.08 517.86 sg13g2_buf_2

The command was the clock tree stage's ``repair_timing -setup`` (``flow/cts.tcl``). Its buffering step took out
934 buffers and put in 804 that round, and it treated the scan input buffers as any buffer of their nets: each
came back under its own name where the repair wanted a buffer on the chain's first net, ``scan_in_buffer_7``
828 um north of its pin and shrunk to ``sg13g2_buf_1``, ``scan_in_buffer_0`` 507 um north. (Run 035 put the
move on the repair of the same stage's first command, ``repair_design``, which a trial had kept the buffers out
of; the trace shows that the next command moved them.) Other stages had put cells of their own on port nets
before that. Measured on release 2.0's DEF after each stage (depth from the core boundary that faces the pin,
distance along the edge from the pin's centre):

================== ================== ==================================================================
Port               First load         Where it came from
================== ================== ==================================================================
``rst_n``          ``rebuffer780``    placement's repair, 50 um along the edge, kept by the reset tree
``test_mode``      ``rebuffer819``    placement's repair, 38 um deep; at the tree a ``sg13g2_buf_16`` of
                                      the slew repair 287 um deep
``scan_en``        root of its tree   stitching hangs the scan enable tree straight on the port, 707 um
                                      deep; the tree's repair then puts an inverter 238 um deep first
``scan_in[0]``,    scan input buffer  stitching places them at their pins; the tree's ``repair_timing``
``scan_in[7]``                        moves them 507 and 828 um
================== ================== ==================================================================

The flow now prevents this at its cause. A stage after the stitching (``flow/port_buffers.tcl``, release 2.1 and
later only) takes each port's one buffer wherever an earlier stage left it, or adds one where a net has none,
places it at the free site nearest its pin with the shallowest rows first, and fixes it. It then marks the buffer
and the net between it and the port so that no later repair may move, remove, resize or bypass them. The port
sizing stage of release 2.0 lifts that mark while it picks a size and legalizes a resized buffer beside its pin
again. The clock tree stage now always puts one root buffer at each clock pin, because the tree builder places
its own root where its sinks pull it: on one trial layout of release 2.1 it stood 81 um along the edge from the
``clk`` pin. That change of ``flow/cts.tcl`` leaves the base and release 1.1 byte for byte as they were, since
both already had a root buffer at each clock pin.

In release 2.1 the stage moved all 269 buffers and added none. The farthest came from 707 um (``scan_en``'s tree
root, now driven at the pin), 30 um (``test_mode``) and 67 um along the edge (``ring_rst_n``).

The check
---------

The floorplan check gains the port buffers (``make port-buffers-check``): each port's net has one cell, a
buffer, within 20 um of the core boundary that faces the pin (to the buffer's far side) and with its centre
within 30 um of the pin's centre along that edge. The block specification (Release 2.1: port buffers at their
pins) derives both from channel 1's eight rows at the west edge, where the pins of the 34 west inputs fall
partly in the channel's middle, and from the room that the 73 observation buffers on each of the north and south
edges need. The check reads the layout after the stitching, after the clock tree and routed; clock ports count
from the tree on. Largest figures, routed layouts (for release 2.0 its released layout, rebuilt from
``a2806d4``):

============ ====================================== ====================================== ===========
Layout       Deepest                                Furthest along the edge                Missed
============ ====================================== ====================================== ===========
Base         321.3 um, ``scan_en`` (an inverter)    25.4 um, ``s_axis_tdata[16]``          2 ports
Release 1.1  155.0 um, ``rst_n``                    97.7 um, ``ring_rst_n``                5 ports
Release 1.2  155.0 um, ``rst_n``                    97.7 um, ``ring_rst_n``                5 ports
Release 2.0  831.6 um, ``scan_in[7]``               39.8 um, ``rst_n``                     7 ports
Release 2.1  19.2 um, ``s_axis_tdata[31]``          28.4 um, ``s_axis_tdata[7]``           none
============ ====================================== ====================================== ===========

Release 2.1 passes after the stitching, after the tree and routed, with the same figures at all three. The
observation buffers lie at most 7.6 um deep and 2.9 um along the edge, and the 34 west inputs use the west rows
to 19.2 um and 28.4 um, as the derivation expects. The base and releases 1.1 and 1.2 are not laid out again, so
their misses stand in ``signoff/pending`` with these figures, and their layouts are unchanged (release 1.1
equals its digest). Release 2.0's routed layout fails with seven misses::

    FAIL port rst_n: rebuffer780 (sg13g2_buf_1) lies 11.34 um deep and 39.84 um along the north edge from its pin
    FAIL port s_axis_tdata[30]: input7858 (sg13g2_buf_1) lies 21.12 um deep and 9.87 um along the west edge from its pin
    FAIL port s_axis_tdata[3]: input7860 (sg13g2_buf_1) lies 24.00 um deep and 13.65 um along the west edge from its pin
    FAIL port scan_en: rebuffer8766 (sg13g2_inv_8) is not a buffer
    FAIL port scan_in[0]: scan_in_buffer_0 (sg13g2_buf_2) lies 510.30 um deep and 0.24 um along the south edge from its pin
    FAIL port scan_in[7]: scan_in_buffer_7 (sg13g2_buf_1) lies 831.60 um deep and 3.36 um along the south edge from its pin
    FAIL port test_mode: load_slew8192 (sg13g2_buf_16) lies 287.28 um deep and 2.16 um along the south edge from its pin

(``scan_en``'s inverter, 238 um deep, was reported only as not a buffer then; the check now also measures such a
cell.) ``make port-buffers-check-bad`` moves the buffer of ``sf_strobe`` 100 um into the core in a copy of
release 2.1's routed DEF, and the check fails on that buffer alone::

    FAIL port sf_strobe: input7819 (sg13g2_buf_1) lies 101.92 um deep and 8.19 um along the west edge from its pin

CI runs the check on release 2.1's stitched layout, with the same moved-buffer case, and on the routed layouts
of releases 1.1 and 1.2 that it builds.

Activity of release 2.0's workload
----------------------------------

The layout's net weights and port sizing read ``eco/final_power/activity.txt``, which was written from release
1.2's workload run. It is now written by its generator from the power check of release 2.0's layout (rebuilt
from ``a2806d4``, 24.257 mW as released). Release 2.0 holds its operands, so far fewer nets toggle: 1,171 of the
4,951 listed pins and ports reach 0.2 toggles a cycle in place of 1,490, and the mean falls from 0.099 to
0.082. On the layout with the port buffers at their pins:

=========================================== ================= =================
Layout of release 2.1's flow                Release 1.2's     Release 2.0's
                                            activity          activity
=========================================== ================= =================
Nets weighted 2 / 3 in global placement     6,904 / 3,586     4,165 / 1,702
Global route overflow                       1 track, 1 gcell  0
Power, workload run (sign-off)              24.384 mW         24.120 mW
Setup, slow corner (sign-off)               +0.310 ns         +0.326 ns
Hold, fast corner (sign-off)                +0.061 ns         +0.093 ns
=========================================== ================= =================

With fewer heavy nets the placer keeps the detector's and the generators' busy nets short without the crowding
that left one track over, and power falls by 0.26 mW.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfr_final: 31 passed; not applicable: rebuilt, levels, faults
   base-layers: build/final/flow/final.def equals eco/final/release_1.1_base_layers.txt (78611 instances, sha256 98525c383e030f1d)
   SIGNOFF PASS cfr_final_gain: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cfr_final_power: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each                      (each of the four)
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   port-buffers-check: base misses, as listed in signoff/pending          (also final, final_gain)
   port-buffers-check-bad: the moved buffer failed the check, as expected
   equivalence 8.06 s, routed equivalence 8.08 s                           (EQUIVALENT)
   cfr: proved                                                            (and the 15 modules below it)
   formal-equivalence-bad: the planted change in the delay line failed, as expected
   power bench: 14 runs, 0 failed; 15 planted faults, 15 seen failing

Every layout's worst paths were listed after its sign-off, each list's worst slack equal to the sign-off's.
The base and releases 1.1 and 1.2 gave run 031's figures to the last digit printed, and their DEFs and routed
databases equal those of builds of ``a2806d4``.

Release 2.1's figures equal those of its record run at ``6acef95``, which wrote its rows of ``runs/signoff.csv``:

================ =========================== =========================== ===========================
Mode             Slow, setup / hold (ns)     Typical                     Fast
================ =========================== =========================== ===========================
func             +0.326 / +0.286             +1.820 / +0.172             +2.349 / +0.093
shift            +24.402 / +0.279            +26.520 / +0.171            +27.699 / +0.093
================ =========================== =========================== ===========================

Power 24.12 mW (typical corner, workload run), static IR drop 2.22 mV (0.19%) on VDD, 32,636 cells at synthesis,
54.8% utilization with the spares and 54.2% without, global route with no overflow, DRC 0 and LVS clean.
Against release 2.0, setup at the slow corner gained 45 ps and hold at the fast corner 8 ps. Setup at the typical
and fast corners fell by 0.14 and 0.07 ns, to +1.820 and +2.349 ns. Their worst path is now ``obs_in_data[6]``
into the first observation register, which the placer puts at the south edge, so that the input crosses the
block from its north pin (run 038), and whose buffer the repairs may no longer move or size. Which of release
2.0's paths it replaced at those corners was not traced. The IR drop's worst point
moved with the placement. The rtl check leaves 447 compare points to random cycles, one fewer than 2.0's 448.

.. image:: images/037_release_2_1.png
   :width: 560
   :alt: Routed release 2.1, SRAM column on the west edge

Worst paths
-----------

Each layout's worst paths were timed in functional mode by ``flow/worst_paths.tcl``: setup at the slow
corner (10 paths) and hold at the fast corner (5 paths), one path per endpoint. A run reads the kit's Liberty
of its corner with the SRAM views, the routed netlist (``final.v`` of the layout), the parasitics that the
sign-off's slack check extracted from the same layout for that corner, and ``constraints/cfr_func.sdc``,
which is the file the sign-off reads in this mode. It stops if a file is missing, if a driver with a load has
no parasitics, or if its worst slack is more than 1 ps from the sign-off's figure for the mode and corner.
``make REVISION=... worst-paths`` (run by ``make signoff`` after each layout's sign-off) writes ``worst_paths_slow.rpt`` and ``worst_paths_fast.rpt`` under the
layout's reports.

In the tables, data is the delay from the launching clock pin, or from the input port, to the end. Launch is
its first arc, the clock-to-output delay of the register or SRAM, and it is counted with the cells. Cell and
wire are the shares of the data delay in cell arcs and in net delays. Note that a long net's capacitance
slows its driver, so that part of a long wire is in the cell share. Skew is the capture clock's latency less
the launch clock's, so a negative skew costs setup slack and a positive one costs hold slack. It is not given
for paths from input ports. Depth counts the cells after the launching register. Times are in ns.

Base
~~~~

The worst setup path writes the histogram's increment into port B of ``u_hist0``. It has 13 cells and
6.60 ns. Three of its last four cells (an ``a22oi_1`` and two ``inv_1``) drive nets of 57 to 109 fF that
span 160 to 420 um of the floorplan, which takes 2.3 ns. The SRAMs' own clock tree also reaches ``B_CLK`` at
0.576 ns, 0.915 ns before the launching register's clock. Long wires to the macro and the early SRAM clock
bound it together. Ranks 2 and 3 are SRAM reads of ``u_gen[1].u_pulse`` (5.44 ns from ``A_CLK`` to
``A_DOUT``, then three or four cells), which the same early clock helps by 0.72 ns.

====  ==========  =====  =====  =========  ===========  ======  ======  =========  ===================================================  ========================================================
Rank  Slack (ns)  Check  Depth  Data (ns)  Launch (ns)  Cell %  Wire %  Skew (ns)  Start                                                End
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ===================================================  ========================================================
1     0.538       setup  13     6.603      0.481        98.7    1.3     -0.915     ``u_histogram.inc_bank$_DFF_PP0_/Q``                 ``u_hist0.u_macro/B_DIN[13]``
2     0.649       setup  3      6.996      5.444        98.6    1.4     0.718      ``u_gen[1].u_pulse.u_macro/A_DOUT[4]``               ``u_gen[1].u_generator.word_even_i[4]$_DFFE_PP_/D``
3     0.658       setup  4      6.993      5.444        98.7    1.3     0.722      ``u_gen[1].u_pulse.u_macro/A_DOUT[4]``               ``u_gen[1].u_generator.access_read_data[4]$_DFFE_PP_/D``
4     0.675       setup  34     6.156      0.381        99.4    0.6     -0.158     ``u_gen[0].u_generator.tap_active$_DFFE_PP0P_/Q``    ``u_gen[0].u_generator.product_iq[26]$_DFFE_PP_/D``
5     0.749       setup  12     6.350      0.481        98.7    1.3     -0.915     ``u_histogram.inc_bank$_DFF_PP0_/Q``                 ``u_hist0.u_macro/B_DIN[16]``
6     0.752       setup  35     6.116      0.439        99.4    0.6     -0.126     ``u_gen[1].u_generator.tap_index[0]$_DFFE_PP0P_/Q``  ``u_gen[1].u_generator.product_ii[24]$_DFFE_PP_/D``
7     0.756       setup  34     6.069      0.381        99.4    0.6     -0.158     ``u_gen[0].u_generator.tap_active$_DFFE_PP0P_/Q``    ``u_gen[0].u_generator.product_iq[25]$_DFFE_PP_/D``
8     0.757       setup  32     6.118      0.443        99.6    0.4     -0.151     ``u_peak_detector.recip5[1]$_DFFE_PP_/Q``            ``u_peak_detector.ratio6[9]$_DFFE_PP_/D``
9     0.763       setup  34     6.035      0.381        99.5    0.5     -0.171     ``u_gen[0].u_generator.tap_active$_DFFE_PP0P_/Q``    ``u_gen[0].u_generator.product_qq[26]$_DFFE_PP_/D``
10    0.766       setup  12     6.333      0.481        98.6    1.4     -0.915     ``u_histogram.inc_bank$_DFF_PP0_/Q``                 ``u_hist1.u_macro/B_DIN[16]``
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ===================================================  ========================================================

The worst hold paths come in at the register ring's inputs (``ring_in_data``) and pass the input buffer,
and in two of them a hold buffer, into ``u_ring_node``. Their delay is about 0.1 ns against a minimum input
delay of 0 ns from the mean clock arrival, so the port budget bounds them. Rank 5 is a scan shift from ``u_core_reset``
into ``u_meter`` with no cell between the registers, where the capture clock is 0.106 ns late.

====  ==========  =====  =====  =========  ===========  ======  ======  =========  =================================  =============================================
Rank  Slack (ns)  Check  Depth  Data (ns)  Launch (ns)  Cell %  Wire %  Skew (ns)  Start                              End
====  ==========  =====  =====  =========  ===========  ======  ======  =========  =================================  =============================================
1     0.091       hold   2      0.107      port         96.3    3.7     n/a        ``ring_in_data[3]``                ``u_ring_node.stage_data[1][3]$_DFF_PP0_/D``
2     0.092       hold   2      0.109      port         95.8    4.2     n/a        ``ring_in_data[2]``                ``u_ring_node.stage_data[1][2]$_DFF_PP0_/D``
3     0.092       hold   1      0.105      port         97.9    2.1     n/a        ``ring_in_data[4]``                ``u_ring_node.stage_data[1][4]$_DFF_PP0_/D``
4     0.093       hold   1      0.106      port         97.9    2.1     n/a        ``ring_in_data[10]``               ``u_ring_node.stage_data[1][10]$_DFF_PP0_/D``
5     0.093       hold   0      0.135      0.135        99.8    0.2     0.106      ``u_core_reset.stage2$_DFF_P_/Q``  ``u_meter.power[19]$_DFFE_PP0P_/SCD``
====  ==========  =====  =====  =========  ===========  ======  ======  =========  =================================  =============================================

Release 1.1
~~~~~~~~~~~

Every path in the list is a product of the pulse generators (``u_gen[0]``, ``u_gen[1]``) except rank 5,
which goes from ``u_regs`` to ``u_loop.near_bound``. The worst has 31 cells and 6.20 ns from
``u_gen[1].u_generator.excess_i11[1]`` to ``product_iq[25]``. No net on it carries more than 37 fF and the
stages take 0.2 ns each on average, so logic depth bounds it.

====  ==========  =====  =====  =========  ===========  ======  ======  =========  ===================================================  =================================================
Rank  Slack (ns)  Check  Depth  Data (ns)  Launch (ns)  Cell %  Wire %  Skew (ns)  Start                                                End
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ===================================================  =================================================
1     0.653       setup  31     6.196      0.454        99.5    0.5     -0.131     ``u_gen[1].u_generator.excess_i11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_iq[25]$_DFF_P_/D``
2     0.687       setup  35     6.160      0.438        99.5    0.5     -0.127     ``u_gen[1].u_generator.excess_q11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_qi[24]$_DFF_P_/D``
3     0.706       setup  31     6.135      0.454        99.5    0.5     -0.131     ``u_gen[1].u_generator.excess_i11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_iq[26]$_DFF_P_/D``
4     0.715       setup  35     6.146      0.438        99.5    0.5     -0.127     ``u_gen[1].u_generator.excess_q11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_qi[26]$_DFF_P_/D``
5     0.729       setup  38     6.121      0.448        99.6    0.4     -0.138     ``u_regs.aclr_limit[0]$_DFF_PP1_/Q``                 ``u_loop.near_bound[31]$_DFF_PP0_/D``
6     0.739       setup  36     6.125      0.428        99.4    0.6     -0.123     ``u_gen[0].u_generator.tap_index[0]$_DFFE_PP0P_/Q``  ``u_gen[0].u_generator.product_qi[26]$_DFF_P_/D``
7     0.739       setup  35     6.116      0.438        99.5    0.5     -0.127     ``u_gen[1].u_generator.excess_q11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_qi[25]$_DFF_P_/D``
8     0.743       setup  36     6.084      0.428        99.4    0.6     -0.123     ``u_gen[0].u_generator.tap_index[0]$_DFFE_PP0P_/Q``  ``u_gen[0].u_generator.product_qi[27]$_DFF_P_/D``
9     0.759       setup  35     6.089      0.438        99.5    0.5     -0.125     ``u_gen[1].u_generator.excess_q11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_qi[27]$_DFF_P_/D``
10    0.759       setup  31     6.092      0.454        99.5    0.5     -0.131     ``u_gen[1].u_generator.excess_i11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_iq[27]$_DFF_P_/D``
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ===================================================  =================================================

The worst hold paths start at input ports: ``scan_in[2]``, ``scan_in[4]`` and ``scan_in[6]`` into the
scan inputs of the first registers of their chains, and ``ring_in_data`` into ``u_ring_node``. Each has
one buffer and 0.08 to 0.11 ns against the same 0 ns minimum input delay, so the port budget bounds them.

====  ==========  =====  =====  =========  ===========  ======  ======  =========  ====================  ==================================================
Rank  Slack (ns)  Check  Depth  Data (ns)  Launch (ns)  Cell %  Wire %  Skew (ns)  Start                 End
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ====================  ==================================================
1     0.086       hold   1      0.081      port         92.4    7.6     n/a        ``scan_in[2]``        ``u_peak_detector.i3[9]$_DFF_P_/SCD``
2     0.087       hold   1      0.092      port         97.6    2.4     n/a        ``ring_in_data[13]``  ``u_ring_node.stage_data[1][13]$_DFF_PP0_/D``
3     0.088       hold   1      0.093      port         97.4    2.6     n/a        ``ring_in_data[9]``   ``u_ring_node.stage_data[1][9]$_DFF_PP0_/D``
4     0.093       hold   1      0.107      port         97.1    2.9     n/a        ``scan_in[4]``        ``u_peak_detector.i6[10]$_DFF_P_/SCD``
5     0.093       hold   1      0.104      port         97.0    3.0     n/a        ``scan_in[6]``        ``u_gen[1].u_generator.product_qq[0]$_DFF_P_/SCD``
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ====================  ==================================================

Release 1.2
~~~~~~~~~~~

The worst path is this release's gain change, from ``u_loop.clip_over`` to ``u_loop.gain_sum[12]``
(24 cells, 6.23 ns). Its first five cells are the register, an ``inv_1``, the spare cells
``spare_16_a21oi_0`` and ``spare_10_inv_1``, and an ``inv_1``. The first four of their nets span 90 to
210 um and carry 31 to 59 fF, and the five cells take 2.5 ns. The spare cells stand where release 1.1
placed them, so the wires to them are long, and 20 cells of the adder into ``gain_sum`` follow. Long wires
and logic depth bound it together. Rank 3 is the same change into ``gain_sum[13]``. The other eight are
release 1.1's paths within 0.3 ps of their slack there, as the change is in the metal layers alone.

====  ==========  =====  =====  =========  ===========  ======  ======  =========  ===================================================  =================================================
Rank  Slack (ns)  Check  Depth  Data (ns)  Launch (ns)  Cell %  Wire %  Skew (ns)  Start                                                End
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ===================================================  =================================================
1     0.605       setup  24     6.234      0.587        99.3    0.7     -0.141     ``u_loop.clip_over$_DFF_PP0_/Q``                     ``u_loop.gain_sum[12]$_DFF_PP0_/D``
2     0.653       setup  31     6.196      0.454        99.5    0.5     -0.131     ``u_gen[1].u_generator.excess_i11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_iq[25]$_DFF_P_/D``
3     0.660       setup  24     6.199      0.587        99.3    0.7     -0.141     ``u_loop.clip_over$_DFF_PP0_/Q``                     ``u_loop.gain_sum[13]$_DFF_PP0_/D``
4     0.687       setup  35     6.160      0.438        99.5    0.5     -0.127     ``u_gen[1].u_generator.excess_q11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_qi[24]$_DFF_P_/D``
5     0.706       setup  31     6.135      0.454        99.5    0.5     -0.131     ``u_gen[1].u_generator.excess_i11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_iq[26]$_DFF_P_/D``
6     0.715       setup  35     6.146      0.438        99.5    0.5     -0.127     ``u_gen[1].u_generator.excess_q11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_qi[26]$_DFF_P_/D``
7     0.729       setup  38     6.122      0.448        99.6    0.4     -0.138     ``u_regs.aclr_limit[0]$_DFF_PP1_/Q``                 ``u_loop.near_bound[31]$_DFF_PP0_/D``
8     0.739       setup  36     6.125      0.428        99.4    0.6     -0.123     ``u_gen[0].u_generator.tap_index[0]$_DFFE_PP0P_/Q``  ``u_gen[0].u_generator.product_qi[26]$_DFF_P_/D``
9     0.739       setup  35     6.116      0.438        99.5    0.5     -0.127     ``u_gen[1].u_generator.excess_q11[1]$_DFF_P_/Q``     ``u_gen[1].u_generator.product_qi[25]$_DFF_P_/D``
10    0.743       setup  36     6.084      0.428        99.4    0.6     -0.123     ``u_gen[0].u_generator.tap_index[0]$_DFFE_PP0P_/Q``  ``u_gen[0].u_generator.product_qi[27]$_DFF_P_/D``
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ===================================================  =================================================

The hold list is release 1.1's within 0.3 ps, input ports with one buffer each, bound by the port budget.

====  ==========  =====  =====  =========  ===========  ======  ======  =========  ====================  ==================================================
Rank  Slack (ns)  Check  Depth  Data (ns)  Launch (ns)  Cell %  Wire %  Skew (ns)  Start                 End
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ====================  ==================================================
1     0.086       hold   1      0.081      port         92.4    7.6     n/a        ``scan_in[2]``        ``u_peak_detector.i3[9]$_DFF_P_/SCD``
2     0.087       hold   1      0.092      port         97.6    2.4     n/a        ``ring_in_data[13]``  ``u_ring_node.stage_data[1][13]$_DFF_PP0_/D``
3     0.088       hold   1      0.093      port         97.4    2.6     n/a        ``ring_in_data[9]``   ``u_ring_node.stage_data[1][9]$_DFF_PP0_/D``
4     0.093       hold   1      0.107      port         97.1    2.9     n/a        ``scan_in[4]``        ``u_peak_detector.i6[10]$_DFF_P_/SCD``
5     0.093       hold   1      0.104      port         97.0    3.0     n/a        ``scan_in[6]``        ``u_gen[1].u_generator.product_qq[0]$_DFF_P_/SCD``
====  ==========  =====  =====  =========  ===========  ======  ======  =========  ====================  ==================================================

Release 2.1
~~~~~~~~~~~

The worst path runs inside the peak detector, from ``u_peak_detector.scale7[2]`` to
``u_peak_detector.exc_i[10]``, through 44 cells in 6.53 ns. Its heaviest nets (56 to 89 fF) are those of the
four inverters that spread ``scale7[2]`` to its loads, and the stages average 0.15 ns, so logic depth bounds
it. Six paths of the list end at ``exc_i`` and four at the products of ``u_gen[0]`` and ``u_gen[1]``.

====  ==========  =====  =====  =========  ===========  ======  ======  =========  =================================================  =================================================
Rank  Slack (ns)  Check  Depth  Data (ns)  Launch (ns)  Cell %  Wire %  Skew (ns)  Start                                              End
====  ==========  =====  =====  =========  ===========  ======  ======  =========  =================================================  =================================================
1     0.326       setup  44     6.527      0.364        98.5    1.5     -0.144     ``u_peak_detector.scale7[2]$_DFF_P_/Q``            ``u_peak_detector.exc_i[10]$_DFF_P_/D``
2     0.331       setup  35     6.462      0.384        99.3    0.7     -0.162     ``u_gen[0].u_generator.tap_active$_DFFE_PP0P_/Q``  ``u_gen[0].u_generator.product_qq[27]$_DFF_P_/D``
3     0.349       setup  39     6.461      0.382        99.3    0.7     -0.161     ``u_gen[0].u_generator.tap_active$_DFFE_PP0P_/Q``  ``u_gen[0].u_generator.product_iq[26]$_DFF_P_/D``
4     0.353       setup  43     6.474      0.364        98.5    1.5     -0.140     ``u_peak_detector.scale7[2]$_DFF_P_/Q``            ``u_peak_detector.exc_i[1]$_DFF_P_/D``
5     0.356       setup  43     6.473      0.364        98.5    1.5     -0.141     ``u_peak_detector.scale7[2]$_DFF_P_/Q``            ``u_peak_detector.exc_i[2]$_DFF_P_/D``
6     0.358       setup  32     6.489      0.368        99.4    0.6     -0.133     ``u_gen[1].u_generator.tap_active$_DFFE_PP0P_/Q``  ``u_gen[1].u_generator.product_qi[26]$_DFF_P_/D``
7     0.359       setup  43     6.475      0.364        98.5    1.5     -0.141     ``u_peak_detector.scale7[2]$_DFF_P_/Q``            ``u_peak_detector.exc_i[5]$_DFF_P_/D``
8     0.361       setup  43     6.473      0.364        98.5    1.5     -0.141     ``u_peak_detector.scale7[2]$_DFF_P_/Q``            ``u_peak_detector.exc_i[0]$_DFF_P_/D``
9     0.362       setup  43     6.472      0.364        98.5    1.5     -0.141     ``u_peak_detector.scale7[2]$_DFF_P_/Q``            ``u_peak_detector.exc_i[7]$_DFF_P_/D``
10    0.362       setup  36     6.470      0.368        99.4    0.6     -0.136     ``u_gen[1].u_generator.tap_active$_DFFE_PP0P_/Q``  ``u_gen[1].u_generator.product_qq[26]$_DFF_P_/D``
====  ==========  =====  =====  =========  ===========  ======  ======  =========  =================================================  =================================================

The worst hold path comes from ``scan_in[3]`` through its input buffer and a hold buffer into
``u_obs_pipe``, bound by the port budget as in the other layouts. Ranks 2 to 5 are scan shifts between
registers of ``u_peak_detector``, ``u_loop`` and ``u_regs`` with at most one cell between them. There the
capture clock arrives 0.12 to 0.15 ns after the launch clock, so clock skew bounds them.

====  ==========  =====  =====  =========  ===========  ======  ======  =========  =======================================  ===========================================
Rank  Slack (ns)  Check  Depth  Data (ns)  Launch (ns)  Cell %  Wire %  Skew (ns)  Start                                    End
====  ==========  =====  =====  =========  ===========  ======  ======  =========  =======================================  ===========================================
1     0.092       hold   2      0.100      port         95.6    4.4     n/a        ``scan_in[3]``                           ``u_obs_pipe.obs_out_data[64]$_DFF_P_/SCD``
2     0.099       hold   1      0.187      0.142        99.6    0.4     0.150      ``u_peak_detector.peak6$_DFF_PP0_/Q``    ``u_regs.read_data[16]$_DFF_PP0_/SCD``
3     0.099       hold   0      0.147      0.147        99.5    0.5     0.116      ``u_peak_detector.scale7[6]$_DFF_P_/Q``  ``u_loop.data_bin[3]$_DFF_PP0_/SCD``
4     0.101       hold   0      0.146      0.145        99.5    0.5     0.125      ``u_loop.cumulative[30]$_DFF_PP0_/Q``    ``u_regs.read_data[9]$_DFF_PP0_/SCD``
5     0.103       hold   0      0.145      0.144        99.6    0.4     0.122      ``u_loop.cumulative[3]$_DFF_PP0_/Q``     ``u_regs.read_data[19]$_DFF_PP0_/SCD``
====  ==========  =====  =====  =========  ===========  ======  ======  =========  =======================================  ===========================================

Agreement with the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst slack of every run equals the figure in the sign-off's report of the same layout to the sixth
decimal. Each of the 60 endpoints in the tables also has the sign-off's own slack for that endpoint (its
timing table of the mode and corner) to within 0.05 ps, which is the rounding of the report, and the
endpoints are the sign-off's worst ones in the same order.

============  ================  ====================  ==================  ===================  =================
Layout        DEF (sha256)      Setup, sign-off (ns)  Setup, script (ns)  Hold, sign-off (ns)  Hold, script (ns)
============  ================  ====================  ==================  ===================  =================
Base          ``25b9fa9ffdf8``  0.537782              0.537782            0.090771             0.090771
Release 1.1   ``3c3651da552a``  0.653260              0.653260            0.085683             0.085683
Release 1.2   ``4e6b657ed0d4``  0.604621              0.604621            0.085866             0.085866
Release 2.1   ``3858465a269f``  0.325723              0.325723            0.092531             0.092531
============  ================  ====================  ==================  ===================  =================

A slack check of one layout took 76 to 110 s with four cores, and a run of the script 19 to 24 s, with
other jobs on the machine. Only the functional mode was timed, setup at the slow corner and hold at the fast
one. The shift mode, the typical corner, hold at the slow corner and setup at the fast corner were not, and
they stay with the sign-off's own checks. The script's failures were seen once each: a missing netlist,
another layout's parasitics, a SPEF without the net of one loaded driver, and another layout's sign-off
figure (115.5 ps apart).

Hand-off
--------

The views of the four layouts were written on the parasitics of these sign-off runs and checked against them in
both modes (the tables are in the integration notes, Views). Every view lies within 3.1 ps of its sign-off,
release 2.1's within 2.1 ps, and every input check of the shift views within 2.2 ps. Release 2.0's miss at
``scan_in[7]`` is gone. The pins check finds the abstracts and pin orders of releases 1.1, 1.2 and 2.1 equal to
the base's, and every planted fault of ``handoff-check-bad`` and ``pins-check-bad`` failed on each layout::

    handoff check: passed, 19 views in build/handoff/final_power
    cfr_shift_slow.lib: 224 input checks of 122 inputs in the sign-off, largest excess of the view over it 1.5 ps (rst_n setup)
    pins check: build/handoff/final_power keeps the outline 1380 x 1171.8 um, 273 pins (271 signal) ...
    pins-check-bad: the moved pin sf_strobe and the renamed pin ring_rst_n failed, as expected

``make antenna-strict REVISION=final_power`` found no marker in the 31 rules of the stricter deck on release
2.1's stream (777 s, 2.0 GiB), and its planted case failed as expected.

What was not checked
--------------------

* The base and releases 1.1 and 1.2 were not laid out again, so their port buffer misses stay listed.
* The port buffer stage's legalization leaves the west buffers up to 28.4 um along the edge, near the 30 um
  bound. A future change of the west pins or of channel 1's rows would have to look at that first.
* A netlist of release 3.0's meter made the reset tree stage stop on a test-mode mux that synthesis had merged
  into an AND-OR cell, a structure that run 036's fix does not take. It was a trial, not a release netlist.
