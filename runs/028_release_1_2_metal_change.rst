Run 028: release 1.2, the gain fix in the metal layers of release 1.1
=====================================================================

Release 1.2 changes two rows of the final's loop table (see the block specification, Loop controller in release
1.2) and the ``ID`` value. Its RTL is ``eco/final_gain/rtl.patch`` on the final's copy, which synthesizes to 31,789
cells (31,763 for the final). The layout is made on release 1.1's routed database by ``eco/final_gain/patch.py``
and ``flow/eco_gain.tcl`` (``make REVISION=final_gain layout``), on the layout of commit ``e96310e`` and later
ones that changed only names of nets.

The patch
---------

The loop's decision pipeline registers ``aclr_over``, ``below``, ``clip_over``, ``step_taken`` and ``gain_sum``,
and the register file registers ``gain``, ``g_min``, ``select`` and the phase of a register access, so the patch
is built on register outputs. Four more nets are found by the function they carry on 512 random patterns: the
inverse of ``clip_over``, ``gain_sum >= G_MIN``, an accepted register read, and the D input of
``read_data[0]``. Registers that reset to 1 are kept as their complement, so ``gain[11]`` is taken from the
inverter behind its flop. The points where the ACLR decision and the step taken enter the gain cones are found
by tracing their fan-out through buffers and inverters to the registers, stopping where a cell reaches only
``gain_next`` or ``gain_sum``.

The first patch missed the log's ACLR bit. The netlist reader skipped bus pins written as concatenations, so
the SRAM inputs were invisible, and an inverter that feeds both the gain cone and ``u_log``'s ``A_DIN[26]`` was
taken as the gain cone's alone. The equivalence checker found a difference at that SRAM pin, and so did the
sign-off's equiv check::

    FAIL  equiv   5 of 6 items passed
            fail macros: 1 of 1758 macro inputs differ from the synthesised netlist: u_log.u_macro/A_DIN[26]

The reader now expands bus pins, the trace goes one inverter deeper, and the random comparison covers every
register, clock-gate enable and SRAM input (6,434 pins). The unpatched netlist differs in exactly the three
registers that the change touches, which shows that the comparison sees them::

    patch: unpatched, 26 of 6434 pins differ from release 1.2
    patch: unpatched differences in u_loop.gain_next, u_loop.gain_sum, u_regs.read_data
    patch: 22 spare gates, 17 pins moved; 6434 pins equal release 1.2 in 8 rounds of 512 random patterns

The first working patch fed the raise decision from the threshold logic's own net, whose inverter drove eight
loads, and left +0.383 ns at ``gain_sum[12]`` (flow's figure). A copy of the decision from two spares next to the
gain cones, and a spare ``buf_4`` for its inverted loads, brought that path back above the rest of the design.

============================= ================================================================================
Spares taken                  22 of the 352 spare gates: 8 ``nor2``, 5 ``nand2``, 3 ``inv``, 2 ``o21ai``, 2 ``a21oi`` (one
                              of them a copy of the raise decision), 1 ``mux2`` and 1 ``buf_4``, from clusters
                              10, 11, 12, 16 and 17 (by the loop controller and the register file)
Pins moved                    17: 14 in the gain cones, 2 of the step taken, ``read_data[0]`` D
Nets routed again             63 (``reports/eco_gain.rpt``): the 22 new nets, 28 nets that the new gates read or
                              that the moved pins left, and 13 tie nets; no other net's shapes changed
Global route overflow         0 tracks
Cells added, removed, moved   0 (the stage stops otherwise; ``frozen`` base_layers: 0 changes)
or resized
Router violations, antennas   0, 0
============================= ================================================================================

Masks
-----

``flow/changed_layers.py`` compares the routed DEFs of releases 1.1 and 1.2 shape by shape, vias with their cut
and both metals:

.. code-block:: text

   layer Metal1     changed     70 shapes removed     92 added on 63 nets
   layer Metal2     changed    441 shapes removed    544 added on 63 nets
   layer Metal3     changed    361 shapes removed    571 added on 62 nets
   layer Metal4     changed    242 shapes removed    456 added on 37 nets
   layer Metal5     changed    182 shapes removed    292 added on 25 nets
   layer TopMetal1  same         0 shapes removed      0 added on 0 nets
   layer TopVia1    same         0 shapes removed      0 added on 0 nets
   layer Via1       changed     70 shapes removed     92 added on 63 nets
   layer Via2       changed    136 shapes removed    195 added on 62 nets
   layer Via3       changed     62 shapes removed    128 added on 37 nets
   layer Via4       changed     78 shapes removed    136 added on 25 nets
   instances 78611, 0 differ in master, place or orientation

Metal1 changes only by the Via1 landings on the spares' pins. The masks of Metal1 to Metal5 and Via1 to Via4
change; TopMetal1, TopVia1, TopMetal2 and every base layer (wells, diffusion, poly, contacts) do not.

Timing through the patch
------------------------

The sign-off's worst setup of release 1.2 runs through the patch: ``u_loop.clip_over`` through the inverse of
``clip_over``, the copied raise decision (``spare_16_a21oi_0``), ``spare_10_inv_1`` and the ``gain_sum`` adder to
``gain_sum[12]``, +0.605 ns at the slow corner (release 1.1's worst is +0.653 ns elsewhere). The worst hold through
the patch is ``u_regs.select[0]`` to ``read_data[0]`` through ``spare_12_a21oi_0``, +0.368 ns at the fast corner
(flow's figure); the design's worst holds are release 1.1's. No spare buffer was needed for hold.

Proofs
------

``make REVISION=final_gain equivalence`` proves the routed netlist of release 1.2 equal to its RTL with the
equivalence checker (``scan_en`` at 0, 128 s, exit 0). It dropped 41,353 instances of the layout that no compared
point reads, the fill and the spare cells among them.

The sign-off's equiv check compares it with the synthesized RTL of release 1.2 and its rtl check with the RTL,
both passing (runs 030 and 031). The bench of release 1.2 (12 runs, cases from the model's ``final_gain``
revision) passes on the RTL and, in the sign-off's gate simulation, on the routed netlist.
