Jabuticaba-CFR integration notes
================================

These notes are for the chip team that places two instances of the block, one per transmit path, and
connects them to the timing unit, the predistortion block and the register ring. The block's function is in
the block specification, and its ports and registers in the interface specification.

Views
-----

``make handoff`` builds the views of the routed block into ``build/handoff/``:

====================== ================================================================================
View                   Content
====================== ================================================================================
``cfr.gds``            layout, kit cells and SRAMs merged, with fill
``cfr.lef``            abstract with pins and routing obstructions
``cfr_slow.lib``,      timing models at the slow (1.08 V, 125 C), typical and fast corners, each written
``cfr_typ.lib``,       in its own session
``cfr_fast.lib``
``cfr.v``              routed netlist with the scan chains
``cfr_*.spef``         parasitics at each corner, each extracted with that corner's rules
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
``-min`` output delays negative). The late and early arrivals on the layout of run 017 were:

============ ======================== ======================== ========================
Clock        Slow (ns)                Typical (ns)             Fast (ns)
============ ======================== ======================== ========================
``clk``      1.517 / 1.372            0.924 / 0.836            0.592 / 0.536
``ring_clk`` 1.543 / 1.396            0.955 / 0.864            0.637 / 0.576
============ ======================== ======================== ========================

This is how the sign-off's timer counts a budget from a register. It gives a path from a register to an
output no credit for the clock path that the launching register shares with the reference register. A timer
that takes the capture clock early for setup and late for hold would count an output's ``-max`` delay from
the early arrival and its ``-min`` delay from the late one. That tightens every output path by the spread
between the two, 0.145 ns on ``clk`` at the slow corner.

The functional files hold ``scan_en`` and ``test_mode`` at 0 by case analysis, as the chip does in operation,
and the shift files hold both at 1. The clocks are propagated. The crossing bounds of the ring bridge name its
registers one by one.

``make handoff`` reads each file back into OpenROAD with the hand-off netlist and the parasitics of its
corner. The check fails unless every input and output has a ``-max`` and a ``-min`` delay, every name in the
file matches an object, the case analysis is the mode's, and the worst setup and hold slack through every port
is within 3 ps of what the block's own constraints give on the same netlist and parasitics, with the same case
analysis. On the layout of run 017 the largest difference was 0.5 ps, the rounding of the written delays to
1 ps.

Parasitics
~~~~~~~~~~

The kit's flow platform has one set of extraction rules, which the layout flow and sign-off extract with.
The kit also has minimum, nominal and maximum rule sets of its own. These come from another model and give
about 2.7 times the platform's wire capacitance on this block, so they are not used as they stand. The typical
corner is extracted with the platform's rules. For the slow corner, every value of the platform's rule tables
is multiplied by the kit's mean maximum-to-nominal ratio for the same layer, table and column, and for the
fast corner by the minimum-to-nominal ratio. Metal resistance then rises by 17% at the slow corner (23% on
Metal1 and 36% on TopMetal2) and falls by as much at the fast one, and the capacitance of each table changes by
5 to 16%. Via resistances come from the technology LEF and are the same at every corner.

========== ============================ =================================
Corner     Wire capacitance (pF)        Resistance, against typical
========== ============================ =================================
Slow       380.7                        +10.4%
Typical    332.9
Fast       286.3                        -10.4%
========== ============================ =================================

The figures are the sums over all nets on the layout of run 017. ``make handoff`` fails unless the slow
corner's wires hold more capacitance than the typical corner's, and those more than the fast corner's.
Sign-off extracts its own parasitics with the platform's rules and scales only their capacitance, by 12% up
at the slow corner and down at the fast one. The hand-off parasitics have not been timed against sign-off's.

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
early by the block's insertion delay: 1.46 ns at the slow corner, 0.92 ns at the typical one and 0.62 ns at the
fast one for ``clk``, and within 0.01 ns of that for ``ring_clk`` (run 017). Each reset is synchronized
inside the block, in assertion as well as release, and must be held for at least four cycles of its clock.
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
layout flow to ``build/flow/reports/scan_chains.rpt``.

Power
-----

The block's supply pins are its TopMetal1 stripes, 4 um wide, running north to south at a pitch of 50 um for
each rail. The chip is expected to strap TopMetal2 east to west across the block, at a pitch of 100 um for each
rail, VDD straps 25 um and VSS straps 75 um above the block's south edge and every 100 um from there. Each
crossing of a strap with a stripe of the same rail is a feed point of the block's static IR-drop check
(``flow/feed_points.py`` writes them from the routed layout). The block's own static drop at these feed points
was 0.93 mV, 0.08% of the supply, on the worse rail with the workload's 39.1 mW (run 017). The drops of the chip's
grid and the block's add, so the chip keeps its own drop to the straps below the rest of the 3%, 2.92%, if it
holds the block to the same 3% at its cells.
