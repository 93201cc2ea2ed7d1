Jabuticaba-CFR integration notes
================================

These notes are for the chip team that places two instances of the block, one per transmit path, and
connects them to the timing unit, the predistortion block and the register ring. The block's function is in
the block specification, and its ports and registers in the interface specification.

The block comes in two revisions. The final revision adds a polar hard clipper in front of the output and the clip
count as the loop's third input. It waits on the customer's approval of the EVM of its PA line, so both revisions
are delivered, the final as release 1.1 (spare cells added, function as release 1.0), release 1.2 (the loop's gain
steps changed in the metal layers) and release 2.2 (release 1.2's function laid out anew for lower power, with
every port's buffer at its pin and the loop's mends). Release 2.2 replaces releases 2.0 and 2.1. The base and
release 2.2 carry the mends of five faults of the loop (see the block specification, Releases 2.2 and 3.1), and
releases 1.1 and 1.2 stay as released without them. The four layouts have the same outline, pins, pin order, SRAM
placement and supply stripes, so any of them drops into the same place on the chip and the same wiring serves all.
``make pins-check`` compares the abstracts of the releases with the base's (size, pin names, directions, layers and
shapes, and the obstructions on the pin layers) and the pin orders, and fails on any difference.

========================= ======================= ======================= ======================= =======================
Figure (run 042)          Base                    Final, release 1.1      Final, release 1.2      Final, release 2.2
========================= ======================= ======================= ======================= =======================
Power, workload run       37.8 mW                 31.5 mW                 31.5 mW                 24.1 mW
Static IR drop            2.14 mV (0.18%)         1.93 mV (0.16%)         1.93 mV (0.16%)         3.12 mV (0.26%)
``clk`` insertion delay   1.52 / 0.95 / 0.63 ns   1.42 / 0.91 / 0.62 ns   1.42 / 0.91 / 0.62 ns   1.57 / 1.00 / 0.67 ns
(slow / typical / fast)
``ring_clk`` insertion    1.51 / 0.95 / 0.64 ns   1.44 / 0.91 / 0.62 ns   1.44 / 0.91 / 0.62 ns   1.57 / 1.00 / 0.68 ns
delay
Port buffer from its pin  130 um along the edge   155 um (``rst_n``)      155 um (``rst_n``)      15.1 um deep, 19.1 um
                          (``ring_rst_n``)                                                        along the edge
Loop mends (L1 to L5)     yes                     no                      no                      yes
``ID`` register           0x43465201              0x43465202              0x43465203              0x43465203
========================= ======================= ======================= ======================= =======================

The insertion delays are the late arrivals at the register nearest the mean, with the sign-off's parasitics
(see Constraints).

Every input of releases 2.2 and 3.1 meets one buffer in the rows at its pin, within 20 um of the core's edge and 30
um of the pin along it, and every output is driven by one buffer there, so the chip's budget can take the block's
input load and output driver at the pin. The base and releases 1.1 and 1.2 come from flows without that stage:
there a repair cell of the timing stages stands on a few test and reset inputs further in (in the base ``scan_en``
113 um, ``ring_rst_n`` 130 um along the edge and ``rst_n`` 30 um, in releases 1.1 and 1.2 ``scan_en`` 147 um and
``rst_n`` 155 um), and their other port buffers lie within about 27 um of their pins.

The final revision's registers (``CLIP_T``, ``CLIP_LIMIT``, ``CLIP_STEP``, ``CLIP_COUNT``, ``CTRL.clip_enable``
and two ``STATUS`` flags) are in the interface specification. In the base these addresses answer BAD like any
unmapped address, so software can tell the revisions apart by ``ID`` and should not write them to a base
instance. The clipper is off after reset, and with ``CTRL.clip_enable`` low the final revision's outputs equal
the base's, sample for sample. Its log records differ in their low 16 bits, where the final keeps the clip
count and the clip code in place of the subframe number's high bits.

Views
-----

``make handoff`` builds the views of each routed layout into ``build/handoff/base/``, ``build/handoff/final/``,
``build/handoff/final_gain/`` and ``build/handoff/final_power/``:

====================== ================================================================================
View                   Content
====================== ================================================================================
``cfr.gds``            layout, kit cells and SRAMs merged, with fill
``cfr.lef``            abstract with pins and routing obstructions
``cfr_slow.lib``,      timing models of the functional mode at the slow (1.08 V, 125 C), typical and fast
``cfr_typ.lib``,       corners, each written in its own session
``cfr_fast.lib``
``cfr_shift_*.lib``    timing models of the scan shift mode at the same corners, likewise
``cfr.v``              routed netlist with the scan chains
``cfr_*.spef``         parasitics at each corner, as the revision's sign-off timed the layout with them
``cfr_func_*.sdc``,    constraints of the functional and scan shift modes, one file for each corner
``cfr_shift_*.sdc``
``cfr_pins.txt``       pin order: edge, position and layer of every pin
====================== ================================================================================

Constraints
~~~~~~~~~~~

Each mode has a constraint file for each corner (``cfr_func_slow.sdc``, ``cfr_func_typ.sdc``,
``cfr_func_fast.sdc``, and the same three of ``cfr_shift``), whose first line names the mode, the corner and
the corner's supply and temperature. The files source nothing and read no environment. They are meant to be
read with the hand-off netlist and the parasitics of the same corner.

The block's own constraints count each port budget from the mean clock arrival at its registers, through a
helper of the sign-off that picks the register whose clock arrives nearest the mean. The hand-off files give
the same budgets from the clock port. For each corner, the routed netlist is timed with the block's own
constraints and that corner's parasitics, and the reference register's clock arrival is read out with the
on-chip derates. A ``-max`` delay counts from the late arrival and a ``-min`` delay from the early one, so an
input delay is the budget plus that arrival and an output delay is the budget less it (which makes the
``-min`` output delays negative). The late and early arrivals on the layouts of run 042 (releases 1.1 and 1.2 as in
runs 030 and 037), with the sign-off's parasitics, were:

============ ============ ======================== ======================== ========================
Clock        Layout       Slow (ns)                Typical (ns)             Fast (ns)
============ ============ ======================== ======================== ========================
``clk``      base         1.523 / 1.378            0.952 / 0.861            0.628 / 0.568
``clk``      release 1.1  1.422 / 1.287            0.911 / 0.824            0.624 / 0.565
``clk``      release 1.2  1.423 / 1.287            0.911 / 0.824            0.624 / 0.565
``ring_clk`` base         1.512 / 1.368            0.949 / 0.858            0.639 / 0.578
``ring_clk`` release 1.1  1.439 / 1.302            0.909 / 0.822            0.619 / 0.560
``ring_clk`` release 1.2  1.439 / 1.302            0.909 / 0.822            0.619 / 0.560
``clk``      release 2.2  1.570 / 1.420            1.000 / 0.905            0.674 / 0.609
``ring_clk`` release 2.2  1.568 / 1.418            0.998 / 0.903            0.683 / 0.618
============ ============ ======================== ======================== ========================

This is how the sign-off's timer counts a budget from a register. It gives a path from a register to an
output no credit for the clock path that the launching register shares with the reference register. A timer
that takes the capture clock early for setup and late for hold would count an output's ``-max`` delay from
the early arrival and its ``-min`` delay from the late one. That tightens every output path by the spread
between the two, 0.14 ns on ``clk`` at the slow corner.

The functional files hold ``scan_en`` and ``test_mode`` at 0 by case analysis, as the chip does in operation,
and the shift files hold both at 1. The clocks are propagated. The crossing bounds of the ring bridge name its
registers one by one.

``make handoff`` reads each file back into OpenROAD with the hand-off netlist and the parasitics of its
corner. The check fails unless every input and output has a ``-max`` and a ``-min`` delay, every name in the
file matches an object, the case analysis is the mode's, and the worst setup and hold slack through every port
is within 3 ps of what the block's own constraints give on the same netlist and parasitics, with the same case
analysis. On the layouts of run 030 the largest difference was 0.5 ps, the rounding of the written delays to
1 ps.

Parasitics
~~~~~~~~~~

The parasitics are the ones that signed the layout off. Sign-off extracts the routed layout once with the
kit's OpenRCX rules (``IHP_rcx_patterns.rules``, which the flow platform also carries) and the kit's via
resistances, and writes that extraction for each corner with its capacitance scaled in the file header:
``*C_UNIT 1.12 PF`` at the slow corner, ``1 PF`` at the typical corner and ``0.88 PF`` at the fast one.
Resistance is the same at every corner. ``make handoff`` copies these files unchanged, so a reader must honour
the ``C_UNIT`` line, and builds each corner's timing view on them. The wire capacitance comes to:

========== ============== ============== ============== ==============
Corner     Base (pF)      Release 1.1    Release 1.2    Release 2.2
========== ============== ============== ============== ==============
Slow       335.0          342.9          343.8          364.5
Typical    299.1          306.2          307.0          325.5
Fast       263.2          269.5          270.1          286.4
========== ============== ============== ============== ==============

``make handoff`` takes the parasitics from the sign-off run of each layout (``build/signoff/cfr``,
``build/signoff/cfr_final``, ``build/signoff/cfr_final_gain``, ``build/signoff/cfr_final_power`` and
``build/signoff/cfr_final_fast``, as ``make signoff`` writes them). It fails when that run is missing, did not end
in SIGNOFF PASS, or read another layout. The last is decided by content: the SHA-256 of the layout's ``final.def``,
and of its ``final.gds`` where the run read it, must equal the hashes in the run's report (a release's run also
reads the start of its frozen check, which is not compared). The stream is written without time stamps, so the same
DEF gives the same stream.

Each timing view is then held against the sign-off. The view is timed as a black box in a wrapper with the
block's ports and the functional constraint file of its corner. The view's arcs carry no on-chip derates, so
the file's derates must be applied to it as well (without them the outputs came out up to 0.14 ns optimistic
at the slow corner). The worst input setup, input hold, output setup and output hold slack over the ports must
each lie within 5 ps of the sign-off's functional timing at that corner, and so must the setup and hold slack of
every output. The ports that only a ``set_max_delay`` bounds (``rst_n``, ``ring_rst_n``, ``scan_en`` and
``test_mode``) are left out. The scan shift mode's views are written with ``scan_en`` and ``test_mode`` free, as
the functional ones are, and held the same way to the sign-off's shift timing, where in addition every input
check that the sign-off times must be timed in the view and be no more than 5 ps above it. On the layouts of run
042 (commit ``9d3bc7e``), the differences of the functional views to the sign-off were, in ps:

=========== =========== =========== =========== =========== ============
Layout,     Input       Input       Output      Output      Largest, any
corner      setup       hold        setup       hold        output
=========== =========== =========== =========== =========== ============
Base, slow  +0.9        -0.1        -1.2        +0.8        2.0
Base, typ   +0.5        -0.6        -0.7        +0.8        1.2
Base, fast  +0.6        -0.6        -0.3        +0.5        1.1
1.1, slow   +1.9        -0.3        -1.9        +1.4        3.1
1.1, typ    +1.1        -0.9        -1.2        +1.3        1.9
1.1, fast   +1.1        -0.5        -1.2        +0.3        1.5
1.2, slow   +1.5        -0.3        -1.5        +1.9        2.7
1.2, typ    +1.5        -0.9        -1.5        +1.6        2.3
1.2, fast   +1.3        -0.7        -1.4        +0.5        1.7
2.2, slow   +1.5        -0.4        -2.1        +1.9        2.3
2.2, typ    +1.5        +0.1        -1.9        +1.2        2.1
2.2, fast   +0.7        -0.4        -0.9        +1.2        1.2
=========== =========== =========== =========== =========== ============

and those of the scan shift views, with the largest excess of any input check over the sign-off:

=========== =========== =========== =========== =========== ============ ============
Layout,     Input       Input       Output      Output      Largest, any Largest, any
corner      setup       hold        setup       hold        output       input check
=========== =========== =========== =========== =========== ============ ============
Base, slow  -1.2        -0.1        -1.4        +0.8        2.1          1.8
Base, typ   -0.9        -0.6        -0.5        +0.8        1.2          1.2
Base, fast  -1.1        +0.3        -1.1        +0.5        1.1          0.6
1.1, slow   -1.4        +0.3        -2.0        +1.3        3.1          2.1
1.1, typ    -1.0        +0.1        -1.2        +1.3        1.9          1.5
1.1, fast   -0.7        +0.4        -1.2        +0.3        1.5          1.4
1.2, slow   -1.8        -0.2        -1.5        +1.8        2.7          1.8
1.2, typ    -0.7        -0.2        -1.5        +1.6        2.3          1.9
1.2, fast   -0.5        +0.2        -1.4        +0.5        1.7          1.5
2.2, slow   +0.7        -0.4        +0.2        +1.8        2.4          2.7
2.2, typ    +1.3        +0.1        -0.3        +1.2        2.2          2.5
2.2, fast   +0.4        -0.4        -0.9        +1.1        1.2          1.2
=========== =========== =========== =========== =========== ============ ============

Every view of the four layouts lies within 3.1 ps of its sign-off in both modes. Release 2.0's shift views had
timed the hold of ``scan_in[7]`` 13 to 16 ps above the sign-off, over the tolerance, because that port's buffer
stood 832 um from its pin (run 035); releases 2.1 and 2.2 replace them.

The views built before from the flow's own extraction, with the kit's maximum and minimum rule ratios per
layer, were up to 39 ps off the sign-off's worst input slack and 42 ps off an output's on the base.

Releases of the final revision
------------------------------

The final revision's base layers are frozen at release 1.1, and its later changes are made in the metal layers
alone, on spare cells. Release 1.1 has the final's function and ``ID``. Release 1.2 changes two rows of the loop's
gain steps and reads 0x43465203 in ``ID`` (see the block specification, Loop controller in release 1.2, and the
interface specification). Release 2.0 has release 1.2's function, registers and ``ID`` in a new layout of every
layer, with clock gates on idle register groups (see the block specification, Release 2.0: power recovery), and
release 2.1 is the same RTL laid out again with every port's buffer held at its pin (Release 2.1: port buffers at
their pins). Release 2.2 is release 2.1 with the loop's mends, laid out again with its flow, and releases 1.1 and
1.2 stay as released without them (Releases 2.2 and 3.1: loop mends). All have the same outline, pins, pin order
and supply stripes as the base, and the chip team may take any view set without a change to its own layout.

Release 3.1 is the final revision for a core clock of 6.666 ns (150 MHz), with release 1.2's function with the
loop's mends, release 1.2's registers and ``ID`` (see the block specification, Release 3.0: 150 MHz speed grade,
and Releases 2.2 and 3.1). It replaces release 3.0. It has the same outline, pins, pin order and supply stripes,
and its port budgets are the same in ns, so the chip's own paths to and from the block keep theirs. Its functional
constraint files (``cfr_func_CORNER.sdc``) carry the 6.666 ns clock and the one-period bounds at 6.666 ns. Ring
writes land with sample 6 or 7 after their token, by the phase of the two clocks. Its figures (run 042):

========================= ===============================
Figure                    Final, release 3.1
========================= ===============================
Power, workload run       26.6 mW at 150 MHz
Static IR drop            1.73 mV (0.14%)
``clk`` insertion delay   1.69 / 1.10 / 0.76 ns
(slow / typical / fast)
``ring_clk`` insertion    1.71 / 1.07 / 0.72 ns
delay
Port buffer from its pin  within 20 um deep and 30 um
                          along the edge
``ID`` register           0x43465203
========================= ===============================

Its views differ from its sign-off by, in ps:

============ =========== ========== ============ =========== =================== ====================
Mode, corner Input setup Input hold Output setup Output hold Largest, any output Largest, input check
============ =========== ========== ============ =========== =================== ====================
func, slow   +1.3        -0.6       -1.4         +0.6        2.5
func, typ    +1.7        -1.0       -1.8         +0.9        2.3
func, fast   +0.9        -1.3       -0.6         +1.2        1.3
shift, slow  +1.4        -0.6       -0.8         +0.6        2.5                 1.4
shift, typ   +1.2        -1.0       -0.6         +0.9        2.3                 1.8
shift, fast  +0.4        -1.3       -0.9         +1.2        1.3                 0.9
============ =========== ========== ============ =========== =================== ====================


Spare cells
~~~~~~~~~~~

Release 1.1 holds 22 clusters of spare cells, 528 cells and 6,387 um2. Each cluster has three
``sg13g2_nand2_1``, three ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, two ``sg13g2_a21oi_1``, two
``sg13g2_o21ai_1``, one each of ``sg13g2_a22oi_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_4``, two
``sg13g2_dfrbpq_1``, one ``sg13g2_tiehi`` and five ``sg13g2_tielo``. A cluster is named ``spare_NN``, its cells
``spare_NN_KIND_N`` and its tie nets ``spare_NN_high_N`` and ``spare_NN_low_N``. The clusters and their centres
(um) are:

=============================================================== ===================================================
Clusters                                                        Place
=============================================================== ===================================================
``spare_00`` to ``spare_08``                                    grid east of the SRAM column: x 820 (south of
                                                                channel 1 only), 1040 and 1260; y 131, 351, 571,
                                                                791
``spare_09`` to ``spare_14``                                    grid in the band above the column: y 1011; x 160,
                                                                380, 600, 820, 1040, 1260
``spare_15`` to ``spare_17``                                    loop controller: (636, 1024), (532, 1024),
                                                                (584, 934)
``spare_18``, ``spare_19``                                      ring node: (858, 1135), (757, 1077)
``spare_20``, ``spare_21``                                      clipper: (1225, 778), (1140, 693)
=============================================================== ===================================================

``make REVISION=final spare-list`` writes every cell's master and place and every tie net with the inputs it
holds (``runs/027_spare_list.txt`` holds release 1.1's). Each tie holds at most eight inputs. ``A2`` of the AOI21
cells, ``B1`` of the OAI21 cells and ``A2`` and ``B2`` of the AOI22 cell are held high, every other input low, and
the flip-flops' ``D``, ``CLK`` and ``RESET_B`` low. Outputs are open.

A change takes a spare by moving its inputs from the tie nets to the nets it needs and connecting its output,
in the metal layers alone. An AOI21 with ``A2`` high is a NOR of ``A1`` and ``B1``; with ``B1`` low it is a NAND of
``A1`` and ``A2``; an OAI21 likewise, so the AOI and OAI cells also stand in for NAND and NOR. An input that must
sit at the other level moves to the cluster's other tie. A spare flip-flop joins a clock by its ``CLK`` pin and
is not on a scan chain. Its clock branch and hold must then be checked by hand, because the tree was built
without it. ``eco/final_gain/patch.py`` and ``flow/eco_gain.tcl`` are the scripts of release 1.2's change, and
its run record lists the spares it took.

Released base layers
~~~~~~~~~~~~~~~~~~~~

``eco/final/release_1.1_base_layers.txt`` records release 1.1's base layers, every instance with its master,
place and orientation, fill included. ``make signoff`` and CI rebuild release 1.1 and fail if it differs. Release
1.2's sign-off also holds its own layout to release 1.1's cells and places (the ``frozen`` check with
``base_layers``).

Placement
---------

The block is a rectangle with its pins on Metal2 (north and south edges) and Metal3 (east and west edges).
The SRAM column lies along the west edge, so the chip's north-south wires must not cross the block west of the
observation bus pins. Both instances use the same layout. They can be mirrored about a vertical axis if the
transmit paths run that way, which moves the sample input to the east.

============== ===================================================================================
Edge           Pins
============== ===================================================================================
West           ``s_axis_tvalid``, ``s_axis_tdata``, ``sf_strobe``
East           ``m_axis_tvalid``, ``m_axis_tdata``
North          ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ring input and output, ``obs_in_*``
South          ``obs_out_*``, ``scan_*``, ``test_mode``
============== ===================================================================================

The observation bus of another block passes through this one from north to south in two register stages.
Its input budget (4.1 ns) and output budget (3.4 ns) leave the chip the rest of the cycle on each side. Note
that the bus runs on this block's core clock and reset: while ``rst_n`` of this instance is asserted,
``obs_out_valid`` is low, so the predistortion block sees no observation samples.

Clocks and resets
-----------------

``clk`` runs at 133 MHz and ``ring_clk`` at 25 MHz, asynchronous to each other. The port budgets count from the
mean clock arrival at the block's registers, so the chip's clock tree should deliver ``clk`` to the pin early by
the block's insertion delay, which the tables above give for each layout and corner (run 042). Releases 1.1 and 1.2
arrive up to 0.1 ns before the base, and the inverter trees of releases 2.2 and 3.1 up to 0.05 ns and 0.17 ns after
it at the slow corner. Each reset is synchronized inside the block, in assertion as well as release, and must be
held for at least four cycles of its clock. With ``test_mode`` high the synchronizers are bypassed for the tester.

Register ring
-------------

The two instances sit one after the other on the ring. A frame for the first instance carries hop count 0,
and one for the second hop count 1. The first instance marks a frame done when it executes it, so the second
passes it on unchanged. Each instance adds 12 ring cycles of latency. A host must leave at least 12 ring cycles
between two frames for the same instance.

Scan
----

There are eight chains. Chains 0 to 6 run on ``clk`` and chain 7 on ``ring_clk``. ``scan_en`` and ``test_mode`` are
held high during shift, and both clocks run at 25 MHz. The chain order is written by the layout flow to
``build/flow/reports/scan_chains.rpt``, and the final revision's to ``build/final/flow/reports/scan_chains.rpt``
(``build/final_power/flow`` for release 2.2, ``build/final_fast/flow`` for release 3.1). Its chains are longer (559
to 560 flops on ``clk``), since its clipper adds registers. The clock gates pass the clock while ``scan_en`` is
high, so shift clocks every register of every release.

Power
-----

The block's supply pins are its TopMetal1 stripes, 4 um wide, running north to south at a pitch of 50 um for each
rail. The chip is expected to strap TopMetal2 east to west across the block, at a pitch of 100 um for each rail,
VDD straps 25 um and VSS straps 75 um above the block's south edge and every 100 um from there. Each crossing of a
strap with a stripe of the same rail is a feed point of the block's static IR-drop check (``flow/feed_points.py``
writes them from the routed layout). The block's own static drop at these feed points was 2.14 mV (0.18%) for the
base at the workload's 37.8 mW, 1.93 mV (0.16%) for releases 1.1 and 1.2 at 31.5 mW, 3.12 mV (0.26%) for release
2.2 at 24.1 mW and 1.73 mV (0.14%) for release 3.1 at 26.6 mW, on the worse rail (runs 037 and 042). The drops of
the chip's grid and the block's add, so the chip keeps its own drop to the straps below the rest of the 3%, 2.74%,
if it holds the block to the same 3% at its cells.
