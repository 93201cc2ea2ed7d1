Run 017: sign-off after the loop's freshness rule
=================================================

The second review of the plan found that the loop could step twice on one measurement of the binding
adjacent channel and cycle across the ACLR margin (finding T1). The fix in the loop controller and the meter
(commit ``4b4265a``) changed the RTL after the freeze, so the layout was rebuilt in the frozen outline with
``make layout`` (39 s) and the whole sign-off ran again with ``--record`` (13.7 minutes), from commit
``903314e``.

.. image:: images/017_placed.png
   :width: 480
   :alt: Placement of the base revision after the loop fix

============================================ =============== ===============
Figure                                       Run 015         Run 017
============================================ =============== ===============
Cells at synthesis                           30,870          31,042
Utilization (cells without fill over free)   49.7%           50.1%
Setup slack, slow corner (ns)                0.409           0.575
Hold slack, fast / slow corner (ns)          0.056 / 0.229   0.056 / 0.264
Clock skew at the registers (ns)             0.177           0.202
SRAM clock lead over the registers (ns)      0.71            0.87
Wire length (mm)                             1940            2088
Power, workload run (mW)                     38.83           39.14
Static IR drop, worse rail                   0.07% (0.84 mV) 0.08% (0.93 mV)
Router violations, DRC markers, LVS          0, 0, clean     0, 0, clean
============================================ =============== ===============

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed, 365 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scan shift simulation, the four-state simulation and the utilization check passed on this routed
netlist. Global route ended with 65 tracks over the adjusted capacity on 64 gcell edges at the east mouth of
channel 2, against 5 in run 015. Every one of those edges still had free tracks in the layers' full capacity,
and detailed routing finished with no violation, so the layer adjustments were left as they are. The rtl
check proves 13,114 of 13,462 compare points; the other 348, bits of the generator products, rest on 20,000
random cycles.
