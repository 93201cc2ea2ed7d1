Run 029: hand-off parasitics from the sign-off
==============================================

The hand-off of release 1.0 extracted its own parasitics with the flow platform's rules, scaled per layer by the
kit's maximum-to-nominal and minimum-to-nominal ratios. The sign-off extracts once with the kit's OpenRCX rules
and scales only the capacitance, by 1.12 at the slow corner and 0.88 at the fast one, in the ``*C_UNIT`` line of
each SPEF. The chip team would have timed the block on other parasitics than those that signed it off. The
hand-off now copies the SPEFs of the layout's own sign-off run, refuses a run that is missing, did not pass or
read another DEF or stream (by SHA-256), builds each corner's timing view on them, and times the view against
the sign-off's functional port timing within 5 ps.

On the base at commit ``cf256aa`` (release 1.0's layouts, ``--only parasitics,timing`` runs), view minus
sign-off in ps:

======== ============================ ============================ ============================
Corner   Worst input setup, before /  Worst output setup, before / Largest for any output,
         after                        after                        before / after
======== ============================ ============================ ============================
slow     -34.4 / +1.4                 +30.8 / -2.1                 35.7 / 3.0
typ      +39.3 / +0.7                 +25.0 / -1.0                 29.1 / 1.7
fast     +33.1 / +1.1                 +17.3 / -1.2                 41.5 / 1.7
======== ============================ ============================ ============================

The base's wire capacitance went from 350.9 / 306.8 / 263.9 pF to 336.3 / 300.2 / 264.2 pF (slow, typical,
fast), and its typical ``clk`` insertion delay from 0.878 to 0.917 ns.

On the three layouts of run 030 (``make handoff pins-check pins-check-bad handoff-check-bad`` in the same
clean clone, 13 min for the three after the base's views), every corner's view lay within 3.1 ps of its sign-off,
and the pins check found both releases' abstracts and pin orders equal to the base's::

    pins check: build/handoff/final keeps the outline 1380 x 1171.8 um, 273 pins (271 signal) with their shapes
    on Metal2, Metal3, TopMetal1, the obstructions on those layers and the order of 271 pins of build/handoff/base
    pins check: build/handoff/final_gain keeps the outline 1380 x 1171.8 um, 273 pins (271 signal) ...
    cfr_slow.lib: 132 outputs, largest difference to the sign-off 3.1 ps (m_axis_tdata[31] setup)

The per-corner figures are in the integration notes (Parasitics). Two faults showed up on the release layouts
and are fixed in the hand-off scripts: the sign-off runs of the releases also read the start of their frozen
check (the base's floorplan, release 1.1's routed DEF), and the check took the only DEF of a run as the layout's;
and the spares' open outputs, which are on no net, stopped the check that every loaded driver has parasitics.

Each check was seen to fail on a bad input, for each layout: a fast view built on the slow SPEF (32 to 152 ps
off, against 5 ps), the slow SPEF with the net of ``m_axis_tdata[0]`` taken out ("leaves 1 loaded drivers
without parasitics"), a report whose DEF hash was changed ("read another ... final.def"), and no run at all ("no
sign-off run"). Through ``make handoff`` itself, a PARTIAL run and a run of another layout were refused.

Not checked: the scan shift mode against the sign-off, a reader other than OpenROAD honouring ``*C_UNIT``, and a
port path hidden behind a worse register path at the same endpoint of the sign-off's table.
