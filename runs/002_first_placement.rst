Run 002: first placement at the real clock
==========================================

The first full layout run took the three-generator netlist of commit ``e780873`` through the floorplan, scan
swap, power grid, timing-driven global placement, detailed placement and global route (``make grt``), at
7.5 ns with 5% derates and 0.25 ns of setup uncertainty at the slow corner. The whole run took 26 s on
8 threads.

.. image:: images/002_placed.png
   :width: 480
   :alt: First placement, three generators and seven SRAMs

=================================== ==================================
Figure                              Value
=================================== ==================================
Die                                 1520.16 x 1171.80 um (aspect 1.30)
Core                                1500.0 x 1149.1 um, 304 rows
Utilization after placement         47.8% (588,887 of 1,232,924 um2)
WNS / TNS after placement           0.000 / 0.000 ns
WNS / TNS after global route        -0.095 / -0.095 ns
Global-route overflow               0
=================================== ==================================

The worst path after placement ran from a generator's tap register (``u_gen[2]``, ``word_even_q``) through
the 16 x 12 multiplier to ``product_qq``, with 0.216 ns to spare. At global route the worst path was the
read of ``u_hist0`` into the histogram's capture register, 0.095 ns short: the macro's access time of 5.59 ns
plus the wire from its pin edge. Hold is not judged before the clock tree, and its worst values were at the
SRAM data inputs, which the early SRAM clock branch of the plan is meant to cover.

An earlier attempt left the placer free to fill the pin channels between the SRAM pairs. It put peak-detector
logic in channels 2 and 3, and one net then detoured about 1.5 mm round the column, which showed as -9.96 ns
at global route. The channels are now blocked in the middle, with a 15 um strip along each pin edge left open
for the capture registers and the SRAM input drivers. A 40% partial blockage tried first made the legalizer
move cells up to 838 um.

The run is within the 5% of the period that the trial netlist was to reach (-0.375 ns). Ninety global-route
edges use more than the capacity left after the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above), by 3 to 11 tracks in the channels, with free tracks remaining on every edge.
