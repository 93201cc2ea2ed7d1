Run 014: first full sign-off of the routed base revision
========================================================

The whole sign-off (``signoff run signoff/cfr.toml``) ran on the routed layout of run 012 (commit ``9229f88``,
core 1500 x 1149 um) in 16.5 minutes. Twenty-seven checks passed, DRC with the kit's extra rules and LVS
among them, and three failed.

=============== ==================================================================================
Check           Failure and cause
=============== ==================================================================================
crossings       93 crossings had no entry. All of them lie in the ring bridge: the two toggles, the
                payload and response words, and the reset state that each domain passes to the other
                so that the bridge is reset only when both domains are. The raw ``ring_rst_n`` also
                reached 1,600 registers directly, because the functional constraints left
                ``test_mode`` free and the reset synchronizers' test bypass was taken as live.
sdc             the scan ports had delays of 0 ns in the functional mode, and the limits give them no
                budget there.
record          ``runs/signoff.csv`` did not exist yet.
=============== ==================================================================================

Excerpt of the report:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 131 s
   PASS  gatesim      24 of 24 items passed, 195 s
   FAIL  sdc          19 of 21 items passed, 196 s
   PASS  rtl          7 of 7 items passed, 387 s
   PASS  lvs          11 of 11 items passed, 425 s
   figures: setup_slack_ns=0.62347 hold_slack_ns=0.065966 power_mw=39.052 aspect_ratio=1.3231
   SIGNOFF FAIL cfr (not signed off): 27 passed; failed: crossings, sdc, record

The fixes were all in the constraints and the sign-off configuration, not in the RTL. The functional SDC
holds ``test_mode`` low by case analysis when the sign-off reads it; the flow still reads it with
``test_mode`` free so that its repairs cover the shift paths. The sign-off configuration lists the bridge's
crossings by scheme (toggles into synchronizers, the joint reset, and the payload and response qualified by
the toggles). The scan ports get the sample ports' 2.7 ns budget in the functional mode, in the SDC and in
the configuration. A second run of those four checks on the new outline passed all of them (``crossings``
7 of 7, ``sdc`` 21 of 21, ``constrained`` 19 of 19, ``exceptions`` 3 of 3).

The IR check in this run fed each rail over all its TopMetal1 stripes, which hides most of the drop. The
runs after it feed the rails only where the chip's TopMetal2 straps are assumed to cross the stripes, as the
integration notes state.
