Jabuticaba-CFR integration notes
================================

These notes are for the chip team that places two instances of the block, one per transmit path, and
connects them to the timing unit, the predistortion block and the register ring. The block's function is in
the block specification, and its ports and registers in the interface specification.

The block comes in two revisions. The final revision adds a polar hard clipper in front of the output and the clip
count as the loop's third input. It waits on the customer's approval of the EVM of its PA line, so both revisions
are delivered, the final as release 2.2 (release 1.2's loop gain steps, laid out for lower power with every port's
buffer at its pin) and release 3.1 (the same function at 150 MHz, below). Both carry the mends of six faults of
the loop, as the base does (see the block specification, Releases 2.2 and 3.1). Releases 1.1 and 1.2 lack them
and are no longer delivered. The layouts have the same outline, pins, pin order, SRAM placement and supply
stripes, so any of them drops into the same place on the chip and the same wiring serves all. ``make pins-check``
compares the abstracts of the releases with the base's (size, pin names, directions, layers and shapes, and the
obstructions on the pin layers) and the pin orders, and fails on any difference.

========================= ======================= =======================
Figure (run 043)          Base                    Final, release 2.2
========================= ======================= =======================
Power, workload run       38.1 mW                 24.1 mW
Static IR drop            2.53 mV (0.21%)         2.30 mV (0.19%)
``clk`` insertion delay   1.54 / 0.96 / 0.62 ns   1.65 / 1.09 / 0.76 ns
(slow / typical / fast)
``ring_clk`` insertion    1.56 / 0.97 / 0.65 ns   1.70 / 1.06 / 0.72 ns
delay
Port buffer from its pin  711 um (``scan_en``),   19.2 um deep, 28.4 um
                          listed                  along the edge
``ID`` register           0x43465201              0x43465203
========================= ======================= =======================

The insertion delays are the late arrivals at the register nearest the mean, with the sign-off's parasitics
(see Constraints).

Every input of releases 2.2 and 3.1 meets one buffer in the rows at its pin, within 20 um of the core's edge and 30
um of the pin along it, and every output is driven by one buffer there, so the chip's budget can take the block's
input load and output driver at the pin. The base comes from a flow without that stage: there repair cells of the
timing stages stand on a few test and reset inputs further in (the first buffer of the ``scan_en`` tree 711 um, a
repair cell of ``test_mode`` 106 um, and one of ``ring_rst_n`` 125 um along the edge), and its other port buffers lie
within about 28 um of their pins.

The final revision's registers (``CLIP_T``, ``CLIP_LIMIT``, ``CLIP_STEP``, ``CLIP_COUNT``, ``CTRL.clip_enable``
and two ``STATUS`` flags) are in the interface specification. In the base these addresses answer BAD like any
unmapped address, so software can tell the revisions apart by ``ID`` and should not write them to a base
instance. The clipper is off after reset, and with ``CTRL.clip_enable`` low the final revision's outputs equal
the base's, sample for sample. Its log records differ in their low 16 bits, where the final keeps the clip
count and the clip code in place of the subframe number's high bits.

Views
-----

``make handoff`` builds the views of each routed layout into ``build/handoff/base/``,
``build/handoff/final_power/`` and ``build/handoff/final_fast/``:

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
``-min`` output delays negative). The late and early arrivals on the layouts of run 043, with the sign-off's
parasitics, were:

============ ============ ======================== ======================== ========================
Clock        Layout       Slow (ns)                Typical (ns)             Fast (ns)
============ ============ ======================== ======================== ========================
``clk``      base         1.540 / 1.393            0.958 / 0.867            0.625 / 0.565
``clk``      release 2.2  1.652 / 1.494            1.086 / 0.983            0.757 / 0.685
``clk``      release 3.1  1.694 / 1.533            1.098 / 0.993            0.761 / 0.688
``ring_clk`` base         1.559 / 1.410            0.972 / 0.879            0.648 / 0.586
``ring_clk`` release 2.2  1.701 / 1.539            1.064 / 0.962            0.716 / 0.648
``ring_clk`` release 3.1  1.666 / 1.507            1.045 / 0.945            0.706 / 0.639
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

========== ============== ============== ==============
Corner     Base (pF)      Release 2.2    Release 3.1
========== ============== ============== ==============
Slow       336.4          347.2          341.1
Typical    300.3          310.0          304.5
Fast       264.3          272.8          268.0
========== ============== ============== ==============

``make handoff`` takes the parasitics from the sign-off run of each layout (``build/signoff/cfr``,
``build/signoff/cfr_final_power`` and ``build/signoff/cfr_final_fast``, as ``make signoff`` writes them). It fails
when that run is missing, did not end in SIGNOFF PASS, or read another layout. The last is decided by content: the
SHA-256 of the layout's ``final.def``, and of its ``final.gds`` where the run read it, must equal the hashes in the
run's report (a release's run also reads the start of its frozen check, which is not compared). The stream is
written without time stamps, so the same DEF gives the same stream.

Each timing view is then held against the sign-off. The view is timed as a black box in a wrapper with the
block's ports and the functional constraint file of its corner. The view's arcs carry no on-chip derates, so
the file's derates must be applied to it as well (without them the outputs came out up to 0.14 ns optimistic
at the slow corner). The worst input setup, input hold, output setup and output hold slack over the ports must
each lie within 5 ps of the sign-off's functional timing at that corner, and so must the setup and hold slack of
every output. The ports that only a ``set_max_delay`` bounds (``rst_n``, ``ring_rst_n``, ``scan_en`` and
``test_mode``) are left out. The scan shift mode's views are written with ``scan_en`` and ``test_mode`` free, as
the functional ones are, and held the same way to the sign-off's shift timing, where in addition every input
check that the sign-off times must be timed in the view and be no more than 5 ps above it. On the layouts of run
043 (commit ``7f7810f``), the differences of the functional views to the sign-off were, in ps:

=========== =========== =========== =========== =========== ============
Layout,     Input       Input       Output      Output      Largest, any
corner      setup       hold        setup       hold        output
=========== =========== =========== =========== =========== ============
Base, slow  +1.4        -1.3        -1.5        +1.4        2.5
Base, typ   +0.9        -0.2        -1.3        +0.7        2.1
Base, fast  +0.4        +0.1        +0.0        +0.6        0.9
2.2, slow   +1.2        -1.8        -2.1        +1.7        2.3
2.2, typ    +1.5        -0.9        -0.7        +0.8        2.0
2.2, fast   +0.8        -0.7        -1.4        +0.7        1.8
=========== =========== =========== =========== =========== ============

and those of the scan shift views, with the largest excess of any input check over the sign-off:

=========== =========== =========== =========== =========== ============ ============
Layout,     Input       Input       Output      Output      Largest, any Largest, any
corner      setup       hold        setup       hold        output       input check
=========== =========== =========== =========== =========== ============ ============
Base, slow  +0.9        -1.6        -2.1        +1.3        2.5          2.7
Base, typ   +0.7        -1.2        -2.1        +0.7        2.1          2.1
Base, fast  +0.0        -0.8        -0.5        +0.6        0.9          1.6
2.2, slow   +0.4        -0.3        -2.1        +1.7        2.4          1.9
2.2, typ    +1.7        -0.6        -0.7        +0.8        2.0          2.1
2.2, fast   +1.1        +0.3        -1.1        +0.7        1.8          1.5
=========== =========== =========== =========== =========== ============ ============

Every view of the three layouts lies within 2.7 ps of its sign-off in both modes (run 043). Release 2.0's shift
views had timed the hold of ``scan_in[7]`` 13 to 16 ps above the sign-off, over the tolerance, because that port's
buffer stood 832 um from its pin (run 035); releases 2.2 and 3.1 replace them.

The views built before from the flow's own extraction, with the kit's maximum and minimum rule ratios per
layer, were up to 39 ps off the sign-off's worst input slack and 42 ps off an output's on the base.

Releases of the final revision
------------------------------

Release 2.2 has release 1.2's function, registers and ``ID`` with the loop's mends, in a layout of every layer
with clock gates on idle register groups (see the block specification, Release 2.0: power recovery) and every
port's buffer held at its pin (Release 2.1: port buffers at their pins, and Releases 2.2 and 3.1: loop mends). It
replaces releases 1.1, 1.2, 2.0 and 2.1, and has the same outline, pins, pin order and supply stripes as the base,
so the chip team may take either view set without a change to its own layout.

Release 3.1 is the final revision for a core clock of 6.666 ns (150 MHz), with release 1.2's function with the
loop's mends, release 1.2's registers and ``ID`` (see the block specification, Release 3.0: 150 MHz speed grade,
and Releases 2.2 and 3.1). It replaces release 3.0. It has the same outline, pins, pin order and supply stripes,
and its port budgets are the same in ns, so the chip's own paths to and from the block keep theirs. Its functional
constraint files (``cfr_func_CORNER.sdc``) carry the 6.666 ns clock and the one-period bounds at 6.666 ns. Ring
writes land with sample 6 or 7 after their token, by the phase of the two clocks. Its figures (run 043):

========================= ===============================
Figure                    Final, release 3.1
========================= ===============================
Power, workload run       26.7 mW at 150 MHz
Static IR drop            1.74 mV (0.15%)
``clk`` insertion delay   1.69 / 1.10 / 0.76 ns
(slow / typical / fast)
``ring_clk`` insertion    1.67 / 1.04 / 0.71 ns
delay
Port buffer from its pin  within 20 um deep and 30 um
                          along the edge
``ID`` register           0x43465203
========================= ===============================

Its views differ from its sign-off by, in ps:

============ =========== ========== ============ =========== =================== ====================
Mode, corner Input setup Input hold Output setup Output hold Largest, any output Largest, input check
============ =========== ========== ============ =========== =================== ====================
func, slow   +1.5        -0.8       -1.2         +0.1        2.2
func, typ    +1.2        -1.4       -1.1         +1.2        1.7
func, fast   +0.0        -1.1       -0.5         +1.0        1.3
shift, slow  +0.3        -0.8       -0.7         +0.1        2.3                 1.5
shift, typ   +1.0        -1.4       -0.6         +1.2        1.7                 1.3
shift, fast  +0.6        -1.1       -1.2         +1.0        1.3                 0.7
============ =========== ========== ============ =========== =================== ====================


Spare cells
~~~~~~~~~~~

Releases 2.2 and 3.1 hold 22 clusters of spare cells, 528 cells and 6,387 um2. Each cluster has three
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

``make REVISION=final_power spare-list`` writes every cell's master and place and every tie net with the inputs it
holds. Each tie holds at most eight inputs. ``A2`` of the AOI21
cells, ``B1`` of the OAI21 cells and ``A2`` and ``B2`` of the AOI22 cell are held high, every other input low, and
the flip-flops' ``D``, ``CLK`` and ``RESET_B`` low. Outputs are open.

A change takes a spare by moving its inputs from the tie nets to the nets it needs and connecting its output,
in the metal layers alone. An AOI21 with ``A2`` high is a NOR of ``A1`` and ``B1``; with ``B1`` low it is a NAND of
``A1`` and ``A2``; an OAI21 likewise, so the AOI and OAI cells also stand in for NAND and NOR. An input that must
sit at the other level moves to the cluster's other tie. A spare flip-flop joins a clock by its ``CLK`` pin and
is not on a scan chain. Its clock branch and hold must then be checked by hand, because the tree was built
without it. ``eco/final_gain/patch.py`` and ``flow/eco_gain.tcl`` made release 1.2's change on release 1.1's
spares this way, and run at commit ``8cfdc69``.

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
the block's insertion delay, which the tables above give for each layout and corner (run 043). The inverter trees
of releases 2.2 and 3.1 arrive up to 0.11 ns and 0.15 ns after the base's tree at the slow corner. Each reset is
synchronized inside the block, in assertion as well as release, and must be held for at least four cycles of its
clock. With ``test_mode`` high the synchronizers are bypassed for the tester.

Register ring
-------------

The two instances sit one after the other on the ring. A frame for the first instance carries hop count 0,
and one for the second hop count 1. The first instance marks a frame done when it executes it, so the second
passes it on unchanged. Each instance adds 12 ring cycles of latency. A host must leave at least 12 ring cycles
between two frames for the same instance.

Scan
----

There are eight chains. Chains 0 to 6 run on ``clk`` and chain 7 on ``ring_clk``. ``scan_en`` and ``test_mode`` are
held high during shift, and both clocks run at 25 MHz. The layout flow writes the chain order to
``build/flow/reports/scan_chains.rpt`` for the base and to ``build/final_power/flow/plain/reports/scan_chains.rpt``
and ``build/final_fast/flow/plain/reports/scan_chains.rpt`` for releases 2.2 and 3.1. The base's chains on ``clk``
hold 495 or 496 flops, and those of releases 2.2 and 3.1 549 to 551, since the clipper adds registers. The clock
gates pass the clock while ``scan_en`` is high, so shift clocks every register of every release.

Power
-----

The block's supply pins are its TopMetal1 stripes, 4 um wide, running north to south at a pitch of 50 um for each
rail. The chip is expected to strap TopMetal2 east to west across the block, at a pitch of 100 um for each rail,
VDD straps 25 um and VSS straps 75 um above the block's south edge and every 100 um from there. Each crossing of a
strap with a stripe of the same rail is a feed point of the block's static IR-drop check (``flow/feed_points.py``
writes them from the routed layout). The block's own static drop at these feed points was 2.53 mV (0.21%) for the
base at the workload's 38.1 mW, 2.30 mV (0.19%) for release 2.2 at 24.1 mW and 1.74 mV (0.15%) for release 3.1 at
26.7 mW, on the worse rail (run 043). The drops of the chip's grid and the block's add, so the chip keeps its own
drop to the straps below the rest of the 3%, 2.79%, if it holds the block to the same 3% at its cells.
