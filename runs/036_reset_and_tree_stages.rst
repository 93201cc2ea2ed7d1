Run 036: the reset tree and clock tree stages on steps 6 and 7 of release 2.0
=============================================================================

Two intermediate steps of release 2.0's RTL did not lay out in run 033. Step 6 (``eco/final_power/rtl.patch``
as of 456fdeb, the clipper's operand holds) stopped in the reset tree stage, and step 7 (as of 55c49b3, the
ACLR meter's holds) stopped in the clock tree stage. Both stages now take these netlists, and both steps were
laid out with ``make REVISION=final_power final`` to the final stage. The base, release 1.1 and release 2.0
are laid out exactly as before.

The stages changed in commits ``36ce0b7`` (the clock tree stage's retry, in the layout hook) and ``640d14e``.
Every layout below was built at four threads instead of the make include's eight, one at a time, and each
comparison is against a build of b501d4b at the same thread count. The base and release 1.1 were then rebuilt
at eight threads from ``640d14e`` and compared with builds of release 2.0's commit ``a2806d4``, whose base and
release 1.1 flow is b501d4b's: every DEF and both routed databases are equal byte for byte.

Step 6: a copied test-mode mux
------------------------------

The stage stopped on its first reset::

    reset core: u_core_reset.stage2 has 2 loads ahead of the test mode mux

Synthesis of step 6 made two copies of the core reset's test-mode mux, ``_29940_`` and ``_29971_`` (both
``sg13g2_mux2_2``, with ``rst_n`` on A0, ``u_core_reset.stage2`` on A1 and one select from ``test_mode``).
The first drives all 1603 register resets and part of the logic that reads the reset, and the second drives
only such logic (eight cell inputs). Placement's repair then put a buffer ahead of the second. The stage followed a single path from the
synchronizer and expected exactly one load on each net, so the second copy stopped it. Release 2.0's own
netlist has one mux on each reset, which is why the stage had passed there.

The stage now walks every buffer and inverter behind the synchronizer and takes each load that is no
repeater as a test-mode mux candidate. The Liberty function of the cell decides what it is. The input whose
net comes from ``test_mode`` through repeaters is the select, the remaining input has to come from a reset
port, and the function has to pass the synchronizer's reset with ``test_mode`` low and the port's reset with
it high, at one polarity. Buffers and inverters are recognized the same way, by their function, and no longer
by their names. Copies of the mux must take the same port's reset. They are removed, and their loads join the
tree of the first copy with the polarity that they had. Any other load ahead of the mux still stops the stage
with its pin named, and so do a mux with swapped inputs and copies on two ports.

The core reset tree of step 6 after the change:

.. code-block:: text

    reset core: synchronizer u_core_reset.stage2$_DFF_P_, test mode mux _29940_ (sg13g2_mux2_2)
      copies of the mux from synthesis: 1, removed, and their loads moved to this tree
      loads: 1603 register pins and 48 other pins, 25 of them inverted
      slow insertion after the mux 0.793 to 1.654 ns (latest at u_peak_detector.peak$_DFF_PP0_/RESET_B), slew at the loads 0.090 to 0.229 ns

Step 7: the root cell of the register trees
-------------------------------------------

The tree builder stopped on ``clk`` with CTS-0900, as its tree did not reach the root. Step 7's clock network
is as plain as release 2.0's: besides the SRAM clock pins, 291 registers and 103 clock gates on ``clk``, each
gate followed by registers alone, with no inverter or logic in the clock paths. The stop comes from the root cell that release 2.0's
settings give the register trees, ``sg13g2_buf_16`` above a tree of inverters. Trial runs of the register
trees alone on the stitched database show that whether a root cell serves depends on the netlist in a way
that can't be foreseen:

===================================== ============== ===========================
Root cells                            Step 7         Release 2.0 (b9f515f)
===================================== ============== ===========================
``sg13g2_buf_16``                     stops          builds (the committed tree)
``sg13g2_buf_8``                      builds         builds
``sg13g2_buf_4``                      builds         builds
``sg13g2_inv_8``                      builds         stops
``sg13g2_inv_16``                     builds         builds
``sg13g2_buf_16`` and ``inv_16``      builds (inv)   stops (takes the inverter)
``sg13g2_buf_16`` and ``buf_8``       builds         builds, another tree
===================================== ============== ===========================

The buffer root on step 7 also builds when the tree builder ignores the gates' insertion delays or the data
paths, so the stop lies in how it balances the gated branches against the root. Given a list, the tree builder
takes one cell by its own choice and does not fall back to another. A failed call leaves the design as it
was: the tree built after it equals that of a clean call with the next root cell.

The register trees therefore try the root cells of the settings in turn, ``sg13g2_buf_16`` and then
``sg13g2_inv_16``, and go to the next only on CTS-0900. Any other error, and CTS-0900 on the last root cell,
still stops the stage. The retry sits in the final power revision's layout hook under ``tools/``, which already gives the
tree builder its cells, and the list is in ``flow/settings/clock_gates.tcl``. With the list cut to the buffer
alone, step 7 stops as before. On step 7 the inverter root gives a tree with 147.7 ps of skew and latencies of
1.28 to 1.43 ns, close to release 2.0's 156.9 ps and 1.25 to 1.41 ns.

Results
-------

Setup is the worst slack at the slow corner and hold at the fast one, in ns, from the stage reports. The clock
tree figures are after its repair.

=========================== ================= =========== ============ ============= ============ ============
Netlist                     Before            Reached     Clock tree   Global route  Overflow     Final
=========================== ================= =========== ============ ============= ============ ============
Step 6 (456fdeb)            stops at          final       0.623 /      0.445 /       1 track,     0.415 /
                            ``reset-tree``                0.100        0.084         1 gcell      0.102
Step 7 (55c49b3)            stops at ``cts``  final       0.548 /      0.353 /       1 track,     0.496 /
                                                          0.100        0.067         1 gcell      0.066
Release 2.0 (b9f515f)       final             final       0.614 /      0.338 /       0            0.401 /
                                                          0.100        0.078                      0.092
=========================== ================= =========== ============ ============= ============ ============

Detailed routing of both steps ends with no violations (DRT-0199) and no antenna faults. ``make REVISION=final_power
routed-equivalence`` proves each step's placed netlist equal to its RTL and its routed netlist equal to the
placed one (8.0 s and 7.3 s on step 6, 6.8 s and 6.3 s on step 7), which covers the removed mux copy.

Unchanged layouts
-----------------

* ``make REVISION=base final`` from an empty build folder gives every DEF of the base (floorplan to final)
  equal byte for byte to b501d4b's, and the same stage reports.
* ``make REVISION=final final base-layers-check`` reruns the reset tree stage. Its ``reset_tree.def`` and every
  later DEF equal b501d4b's, and the base layers equal the released digest of release 1.1 (78611 instances,
  sha256 98525c383e030f1d). Release 1.2 is built on that database and was not rebuilt.
* ``make REVISION=final_power final`` on release 2.0's RTL gives ``reset_tree.def``, ``cts.def`` and every other
  DEF equal to b501d4b's, because the buffer root still builds its trees at the first try.

Each stage was also run on a copy of step 6's spare-cell database with one fault planted, and stopped with the
message expected: a NAND input on the synchronizer's output ("_28522_/A takes the synchronizer's output ahead
of the test mode mux"), A0 and A1 of the mux swapped ("does not select the port's reset in test mode and the
synchronizer's outside it"), and the copy's A0 moved to ``ring_rst_n`` ("the muxes behind the synchronizer
take the resets of two ports").

Not checked
-----------

* Power and sign-off of the two step layouts were not run, so their savings stay measured together with step
  8 as in run 033.
* Both step layouts keep one track of overflow in one gcell after global routing, as release 2.0 had before its
  net weights were lowered. Detailed routing cleared it.
* The step layouts ran at four threads only. Release 2.0 was compared at four threads only.
* The order of the root cells rests on the two netlists where one of them failed. A netlist on which both fail
  still stops the clock tree stage.
* The reset tree stage still finds each synchronizer by the RTL register that its settings name, and takes a
  high ``test_mode`` as test mode.
