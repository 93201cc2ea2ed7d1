Run 020: the rtl check's unproved product bits
==============================================

The sign-off's rtl check compares the routed netlist with the RTL register by register. It proves all but a
few hundred of the 13,462 compare points, and those few rest on 20,000 random cycles: 348 in run 017. They
are the product registers of both generators (``product_ii``, ``product_iq``, ``product_qi``,
``product_qq``, 24 of 28 bits each), the meter's three products and its square, the peak detector's square,
ratio and scale stages and its two saturated excess outputs, and one or two wide compares of the loop
controller (``hold``, and in this run ``aclr_over`` too). We looked for a synthesis setting that would build
the products so that the check can prove them, at no cost in area or timing.

Synthesis builds all 17 products of the block as a sum of radix-4 digits, by its own estimate report. The
check reads the RTL with products made of rows of AND gates, so the two forms share few internal points, and
its SAT sweep stops at its conflict limit on the upper product bits. The synthesis manual states that no
option picks the form of a product: the clock, the price of time and the library decide it. We tried the
settings that could still move it on a scratch copy of the synthesis script in ``build/h6a``, changed only
in its thread count (4) and in the line that starts the build. At 4 threads the copy writes a netlist
identical to the build's.

=========================================  =========================================================
Setting                                    Result at synthesis
=========================================  =========================================================
the build's settings                       31,048 cells, all 17 products in radix-4 digits
only rewrites that are easy to prove       31,652 cells, all 17 products in radix-4 digits
area as the goal                           the build's netlist, unchanged
no guard against unknown values            the build's netlist, unchanged
low effort                                 31,545 cells, radix-4 digits, estimate 0.14 ns further
                                           from the clock
free period, 1% of it worth 1000% of area  39,402 cells, radix-4 digits, period of 9.54 ns
=========================================  =========================================================

Only the setting that keeps to rewrites that are easy to prove left both the clock and the size near the
build's, so it was the one taken further. Both netlists were laid out in scratch folders with the project's
layout stages at four threads (36 s each), and the rtl check alone ran on each routed design with a scratch
configuration that includes
``signoff/cfr.limits.toml`` (``signoff run build/h6a/cfr_rtl_N.toml --only rtl --out build/h6a/rtl_N``,
213 s each).

=============================================  ====================  ====================
Figure                                         Build's settings      Easy proofs only
=============================================  ====================  ====================
Cells at synthesis                             31,048                31,652
Standard-cell area at synthesis (um2)          444,829               449,640
Synthesis estimate against 7.5 ns              0.62 ns short         0.65 ns short
Worst setup slack after placement (ns)         0.183                 -0.395
Setup WNS after routing, slow corner (ns)      0.426                 0.727
Hold WNS after routing, fast corner (ns)       0.078                 0.102
Area after routing (um2, with SRAMs)           980,010               983,477
Compare points on random cycles                349 of 13,462         349 of 13,462
=============================================  ====================  ====================

.. code-block:: text

   rtl_0: note: not a full proof: 349 of 13462 compare points rest on 20000 random cycles
   rtl_1: note: not a full proof: 349 of 13462 compare points rest on 20000 random cycles

The two lists of unproved points are identical, so the setting gains nothing on this check and costs 1.9%
more cells and 1.1% more standard-cell area. After placement it left a path from the pulse SRAM's read data
to ``word_even_i`` of the first generator 0.395 ns short, where the build's netlist had 0.183 ns to spare.
After routing it ended ahead, which shows that the slack at this stage moves by a few tenths between
netlists of one source. The setting was not adopted and the synthesis script stays as it is.

The other four settings were synthesized only. None of them built a product in another form, so their
layouts and rtl checks were not run. The scratch layouts are not sign-off layouts, and this run's base
figures come from them, not from run 017 (whose 348 points differ from this run's 349 by ``aclr_over``). We
found no setting that lets the rtl check prove these points. They remain on random cycles, as the check's
note says. The project's equivalence run (``make equivalence``, last recorded in run 012) proves the placed
netlist against the RTL with synthesis's stage files. It was not repeated here.
