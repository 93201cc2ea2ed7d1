Run 003: mutants and coverage on the first complete RTL
=======================================================

The sign-off's function checks (``signoff run signoff/cfr.toml --only mutants,coverage``) ran on commit
``80d04db``. Coverage passed its three items. Both mutant bars passed in 88 s, with seven survivors, each of
which then got a directed case or a reason.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 9
     - bit 3 of the leading-zero count constant in the excess normalization
     - caught by ``peaks`` after isolated peaks at every normalization shift (T = 0, and T = 90 with magnitudes 100 to 1000) were added
   * - 99
     - the meter's squarer valid ignores the strobe
     - caught by ``loop_aclr`` after meter blocks ending 3 to 9 samples before a strobe were added
   * - 101
     - the first magnitude stage loads in every cycle
     - caught by ``core_reset`` after a sample left in the input register through a core reset was added
   * - 3
     - the bridge's core request register has no reset
     - no output can differ: the synchronizer stage that gates its input is already low whenever the reset is asserted
   * - 105
     - the input-power square valid has no reset
     - no output can differ: it is only read by the power sum, which the same reset holds
   * - 17
     - the bridge's core-state synchronizer's first stage inverted
     - no output can differ at the specified clocks: the last request reaches the core about 21 core cycles before the bridge's ring half resets, and the halves leave reset together
   * - 92
     - the bridge payload loads in every cycle
     - no output can differ at the specified clocks: the core takes the payload within three core cycles of the toggle, before the next ring edge; the ``ring`` run fails with this mutant only for a core clock slower than 13.3 ns, outside the specification

Mutants 3, 17, 92 and 105 rest on the reasoning above and on probe runs, not on a proof. The sign-off has not
proved them and still lists them as survivors.

The case for mutant 99 also found a real fault. A complete 16-sample meter block still in the meter's pipeline
when a strobe was accepted was lost from both channels, against the specification, which drops only a partial
block. ``loop_aclr`` failed with the block ending 3, 5 and 7 samples before the strobe (P_LOWER read 0 where
the model gave 0x2540). The strobe now travels down the meter pipeline: the integrator restarts when the strobe
reaches it, and the sum is stored seven cycles later into the finished channel. All twelve runs pass after the
fix (commit ``bac21c8``).
