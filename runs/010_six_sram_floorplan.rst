Run 010: the column for six SRAMs and the strip west of it
==========================================================

The runs 010 to 013 were made on commit ``bac21c8`` with the layout changes that they record, before
these were committed. With two generators the netlist has six SRAMs, and the floorplan stage stopped at
the old column (``macro u_gen?2?.u_pulse.*: 0 instances found``). The column now pairs the macros as before, from the
south edge up: ``u_delay`` with ``u_pulse0`` across channel 1, ``u_pulse1`` with ``u_log`` across channel 2,
and the two histogram banks facing each other across channel 3, with ``u_hist1`` on top (R0, pins down).
Every pin still faces a channel, and the floorplan check passes on the new settings.

The first global route of this column, after the scan chains, the clock tree and its repair, overflowed
by 680 tracks on 332 gcell edges. The congestion report put most of it in the 10 um strip between the
die's west edge and the column, beside ``u_hist1`` (the tightest gcell at 134% of what detailed routing
can fill). The placer had put the histogram's capture and write registers in the north band just above
``u_hist1``, 150 um from the bank pins that they serve through the macro, so 69 nets ran round its west
end. Two placement and routing remedies were tried and dropped:

================================================= ================================================
Try                                               Result
================================================= ================================================
Strip closed to global routing beside the banks   setup -3.10 ns at global route (detours)
Region for ``u_histogram.*``, channel 3 + 200 um  setup -5.10 ns after placement, 283% at the strip
Same region, channel 3 + 20 um                    placement refused (86.9% in the region)
================================================= ================================================

The strip is now 40 um wide (``core_margin_west``), which leaves the placement as it was and gives those
nets their shortest way. The die grows from 1520.2 to 1550.4 um in width (aspect 1.32). Overflow then fell
to 326 tracks, at the east mouths of channels 2 and 3, with the tightest gcell at 95%.

The remaining overflow was against the layer adjustments, which held back 65% of Metal2 and 50% of
Metal3. Each row below is one global route of the same tree, read from the congestion report:

========================================= ================ =========================================
Adjustments Metal2 / 3 / 4 / 5            Overflow         Where
========================================= ================ =========================================
0.65 / 0.5 / 0.15 / 0.15                  326 tracks       channel 2 mouth, east of ``u_hist1``
0.5 / 0.4 / 0.15 / 0.15                   120 tracks       same
0.4 / 0.3 / 0.15 / 0.15                   34 tracks        same
0.3 / 0.3 / 0.15 / 0.15                   15 tracks        same
0.4 / 0.25 / 0.1 / 0.15                   7 tracks         macro corners at the mouths
========================================= ================ =========================================

The last set is in the flow. Opening the channel middles and the strip to global routing (region
adjustments of 0.15) drew more nets in and doubled the overflow, and a 30% partial blockage at the channel
mouths raised it to 25 tracks; neither was kept. The seven tracks lie on five gcell edges at the corners of
``u_hist1`` and ``u_log``, each one or two tracks over, with free tracks on every edge. Detailed routing
cleared that area without a violation (run 012).
