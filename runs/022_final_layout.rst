Run 022: first layouts of the final revision, and the ECO stage
================================================================

The final revision's netlist (commit ``4b07963``, 31,763 cells at synthesis) was laid out in the base's
frozen floorplan with the flow of run 018. The floorplan stage reads the base's floorplan DEF for the die,
rows, tracks, pins and SRAM places, and the rest of the flow is the base's. The first layout (flow of commit
``4421f8e``, before the residual overflow was fixed) placed, routed and extracted without a setup or hold miss,
and a scratch run of the whole sign-off on it passed every layout, timing and deck check. It failed only where
the run had not been given the final's bench (the bench was not built by ``make layout``, which ``make signoff``
now does) and on the record, which had no row for the final yet.

==================================================== ================= ===============================
Figure                                               First layout      Layout of run 023
                                                     (``4421f8e``)     (``00c0546``)
==================================================== ================= ===============================
Overflow at global route (tracks)                    8                 0
Global route: setup WNS (ns), hold slow / fast (ns)  0.618, 0.327 /    0.562, 0.320 / 0.089
                                                     0.075
Routed, extracted: setup WNS (ns)                    0.711             0.691
Routed, extracted: hold slow / fast (ns)             0.340 / 0.100     0.301 / 0.100
Router violations, antenna nets                      0, 0              0, 0
Utilization, routed (floorplan check)                53.2%             53.0%
``clk`` insertion, spread at the registers (ns)      1.338, 0.140      1.410, 0.152
==================================================== ================= ===============================

The figures are the flow's own, at the slow corner for setup, with extracted wires after routing. The
residual overflow and its fix are in run 018.

ECO stage
---------

The last step before the final database is now an ECO stage on the routed database (``flow/eco.tcl``). It
extracts the wires, times both corners and checks slew and load, and where something misses it repairs it,
routes the touched nets again incrementally and saves the result. On both revisions of run 023 it found nothing
to mend::

    before: slow  setup WNS   0.691  TNS     0.000   hold WNS   0.301  TNS     0.000
    fast  setup WNS   2.591  TNS     0.000   hold WNS   0.100  TNS     0.000
    nothing to mend, the routed database is saved unchanged

The 1P SRAM's Liberty gives its output pins a load limit of 6.4e-14 in a library of picofarads, so all 192
of its read data pins read as overloaded. The stage leaves pins of macros out of its load count, as the
repairs in the flow do.

To see the repair path work, the stage ran once on the first layout with a hold margin of 0.15 ns
(``ECO_HOLD_MARGIN=0.15``), above the fast corner's 0.100 ns. It inserted hold buffers, routed 1,785 nets
again, and ended with the router at 0 violations and no antenna net::

    misses: fast hold 0.100
    nets routed again: 1785
    after: slow  setup WNS   0.714  TNS     0.000   hold WNS   0.476  TNS     0.000
    fast  setup WNS   2.637  TNS     0.000   hold WNS   0.165  TNS     0.000
    misses left: none

That database was a test only, and no sign-off ran on it.
