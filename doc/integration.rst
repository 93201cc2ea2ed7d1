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
``cfr_*.spef``         parasitics for each corner, extracted with the kit's one set of rules, so the three
                       files hold the same values; the sign-off's own extraction scales them by about 11%
                       up at the slow corner and down at the fast one
``cfr_func.sdc``,      constraints of the functional and scan shift modes
``cfr_shift.sdc``
``cfr_pins.txt``       pin order: edge, position and layer of every pin
====================== ================================================================================

The constraint files count the port budgets from the mean clock arrival at the block's registers, through
the sign-off's helper ``at_mean_arrival``, which they source. A chip flow without that helper can replace each
call by ``-clock`` and the clock's name. The budgets then count from the clock port, which at the slow corner
is about 1.46 ns earlier than the registers' mean arrival on either clock at the slow corner.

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
