Run 016: make signoff from a clean clone
========================================

To show that the committed files rebuild every result, a fresh clone of commit ``3f3c838`` (RTL of
``bac21c8``) in a folder of its own ran the continuous integration (``bash .ci/run``, 2 minutes 20 s, all six
steps passed) and then ``make signoff`` with an empty build folder, in 13 minutes 48 s. It synthesized, laid
out and streamed the block from scratch and ran the whole sign-off and the project's own checks.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: 8 chains shifted 96 pattern bits each
   XSIM PASS: m_axis_tvalid, obs_out_valid, ring_out_valid and ring_out_sof known throughout
   utilization: 49.6% (539543 um2 of cells over 1087603 um2), final revision about 53.6%

The record check compared the rebuilt figures with ``runs/signoff.csv`` as recorded by run 015 in the work
tree, and all twenty lay within its 2% bounds, so the flow repeats at its fixed thread count.
