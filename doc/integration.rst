Jabuticaba-CFR integration notes
================================

These notes are for the chip team that places two instances of the block, one per transmit path, and
connects them to the timing unit, the predistortion block and the register ring. The block's function is in
the block specification, and its ports and registers in the interface specification.

The block comes in two revisions. The final revision adds a polar hard clipper in front of the output and the
clip count as the loop's third input. It waits on the customer's approval of the EVM of its PA line, so both
revisions are delivered. They have the same outline, pins, pin order, SRAM placement and supply stripes, so
either drops into the same place on the chip and the same wiring serves both. ``make pins-check`` compares the
two revisions' abstracts (size, pin names, directions, layers and shapes, and the obstructions on the pin
layers) and pin orders, and fails on any difference.

========================= =============================== ===============================
Figure (run 023)          Base                            Final
========================= =============================== ===============================
Power, workload run       37.9 mW                         31.1 mW
Static IR drop            1.90 mV (0.16%)                 1.95 mV (0.16%)
``clk`` insertion delay   1.39 / 0.87 / 0.58 ns           1.42 / 0.91 / 0.62 ns
(slow / typical / fast)
``ring_clk`` insertion    1.43 / 0.90 / 0.61 ns           1.46 / 0.91 / 0.61 ns
delay
``ID`` register           0x43465201                      0x43465202
========================= =============================== ===============================

The final revision's registers (``CLIP_T``, ``CLIP_LIMIT``, ``CLIP_STEP``, ``CLIP_COUNT``, ``CTRL.clip_enable``
and two ``STATUS`` flags) are in the interface specification. In the base these addresses answer BAD like any
unmapped address, so software can tell the revisions apart by ``ID`` and should not write them to a base
instance. The clipper is off after reset, and with ``CTRL.clip_enable`` low the final revision's outputs equal
the base's, sample for sample. Its log records differ in their low 16 bits, where the final keeps the clip
count and the clip code in place of the subframe number's high bits.

Views
-----

``make handoff`` builds the views of each routed revision into ``build/handoff/base/`` and ``build/handoff/final/``:

====================== ================================================================================
View                   Content
====================== ================================================================================
``cfr.gds``            layout, kit cells and SRAMs merged, with fill
``cfr.lef``            abstract with pins and routing obstructions
``cfr_slow.lib``,      timing models at the slow (1.08 V, 125 C), typical and fast corners, each written
``cfr_typ.lib``,       in its own session
``cfr_fast.lib``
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
``-min`` output delays negative). The late and early arrivals on the release 1.0 layouts (commit ``cf256aa``),
with the sign-off's parasitics, were:

============ ========== ======================== ======================== ========================
Clock        Revision   Slow (ns)                Typical (ns)             Fast (ns)
============ ========== ======================== ======================== ========================
``clk``      base       1.461 / 1.322            0.917 / 0.829            0.606 / 0.549
``clk``      final      1.494 / 1.352            0.955 / 0.864            0.656 / 0.593
``ring_clk`` base       1.504 / 1.361            0.947 / 0.857            0.639 / 0.578
``ring_clk`` final      1.537 / 1.390            0.954 / 0.864            0.636 / 0.576
============ ========== ======================== ======================== ========================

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
analysis. On the layouts of run 023 the largest difference was 0.5 ps, the rounding of the written delays to
1 ps.

Parasitics
~~~~~~~~~~

The parasitics are the ones that signed the layout off. Sign-off extracts the routed layout once with the
kit's OpenRCX rules (``IHP_rcx_patterns.rules``, which the flow platform also carries) and the kit's via
resistances, and writes that extraction for each corner with its capacitance scaled in the file header:
``*C_UNIT 1.12 PF`` at the slow corner, ``1 PF`` at the typical corner and ``0.88 PF`` at the fast one.
Resistance is the same at every corner. ``make handoff`` copies these files unchanged, so a reader must honour
the ``C_UNIT`` line, and builds each corner's timing view on them. The wire capacitance comes to:

========== ============== ==============
Corner     Base (pF)      Final (pF)
========== ============== ==============
Slow       336.3          337.7
Typical    300.2          301.5
Fast       264.2          265.3
========== ============== ==============

``make handoff`` takes the parasitics from the sign-off run of each revision (``build/signoff/cfr`` and
``build/signoff/cfr_final``, as ``make signoff`` writes them). It fails when that run is missing, did not end
in SIGNOFF PASS, or read another layout. The last is decided by content: the SHA-256 of the layout's
``final.def``, and of its ``final.gds`` where the run read it, must equal the hashes in the run's report. The
stream is written without time stamps, so the same DEF gives the same stream.

Each timing view is then held against the sign-off. The view is timed as a black box in a wrapper with the
block's ports and the functional constraint file of its corner. The view's arcs carry no on-chip derates, so
the file's derates must be applied to it as well (without them the outputs came out up to 0.14 ns optimistic
at the slow corner). The worst input setup, input hold, output setup and output hold slack over the ports must
each lie within 5 ps of the sign-off's functional timing at that corner, and so must the setup and hold slack of
every output. The ports that only a ``set_max_delay`` bounds (``rst_n``, ``ring_rst_n``, ``scan_en`` and
``test_mode``) are left out. The scan shift mode is not compared. On the release 1.0 layouts (commit
``cf256aa``), the differences of the view to the sign-off were, in ps:

============ =========== =========== ============ ============ ====================
Revision,    Input       Input       Output       Output       Largest, any
corner       setup       hold        setup        hold         output
============ =========== =========== ============ ============ ====================
Base, slow   +1.4        +0.5        -2.1         +1.6         3.0
Base, typ    +0.7        +0.2        -1.0         +1.2         1.7
Base, fast   +1.1        -0.4        -1.2         +0.2         1.7
Final, slow  +1.5        -0.7        -2.1         +1.1         2.9
Final, typ   +0.8        -0.2        -0.8         +0.9         1.7
Final, fast  +0.5        0.0         -0.7         +1.1         1.4
============ =========== =========== ============ ============ ====================

The views built before from the flow's own extraction, with the kit's maximum and minimum rule ratios per
layer, were up to 39 ps off the sign-off's worst input slack and 42 ps off an output's on the base.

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

``clk`` runs at 133 MHz and ``ring_clk`` at 25 MHz, asynchronous to each other. The port budgets count from
the mean clock arrival at the block's registers, so the chip's clock tree should deliver ``clk`` to the pin
early by the block's insertion delay, which the table above gives for each revision and corner (run 023). The
two revisions differ by at most 0.05 ns. Each reset is synchronized inside the block, in assertion as well as
release, and must be held for at least four cycles of its clock.
With ``test_mode`` high the synchronizers are bypassed for the tester.

Register ring
-------------

The two instances sit one after the other on the ring. A frame for the first instance carries hop count 0,
and one for the second hop count 1. The first instance marks a frame done when it executes it, so the second
passes it on unchanged. Each instance adds 12 ring cycles of latency. A host must leave at least 12 ring cycles
between two frames for the same instance.

Scan
----

There are eight chains. Chains 0 to 6 run on ``clk`` and chain 7 on ``ring_clk``. ``scan_en`` and
``test_mode`` are held high during shift, and both clocks run at 25 MHz. The chain order is written by the
layout flow to ``build/flow/reports/scan_chains.rpt``, and the final revision's to
``build/final/flow/reports/scan_chains.rpt``. Its chains are longer (559 to 560 flops on ``clk``), since its
clipper adds registers.

Power
-----

The block's supply pins are its TopMetal1 stripes, 4 um wide, running north to south at a pitch of 50 um for
each rail. The chip is expected to strap TopMetal2 east to west across the block, at a pitch of 100 um for each
rail, VDD straps 25 um and VSS straps 75 um above the block's south edge and every 100 um from there. Each
crossing of a strap with a stripe of the same rail is a feed point of the block's static IR-drop check
(``flow/feed_points.py`` writes them from the routed layout). The block's own static drop at these feed points
was 1.90 mV for the base and 1.95 mV for the final revision, 0.16% of the supply, on the worse rail with the
workload's 37.9 and 31.1 mW (run 023). The drops of the chip's grid and the block's add, so the chip keeps its
own drop to the straps below the rest of the 3%, 2.84%, if it holds the block to the same 3% at its cells.
