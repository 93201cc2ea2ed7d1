Run 038: timing wall of release 2.1 at 6.666 ns
===============================================

Release 3.0 is release 2.1's final revision with the core clock at 6.666 ns (150 MHz). Its latency is fixed in
samples, so the RTL can only move logic between existing stages, and the wall has to tell which failing paths
need that and which need the layout. As the design review asks (Review of releases 2.1 and 3.0, S4), we took
the wall on release 2.1's netlist laid out through the ECO stage without power recovery, that is the ECO
stage's own output ``build/final_power/flow/plain/eco.def``. Release 2.1's routed and recovered layout
``final.def`` was timed the same way for comparison. Neither layout was repaired for the new period.

Both layouts were timed by the sign-off's slack check (``signoff run ... --only slack -j 4``) on a copy of the
functional constraints in which the clock period and the three one-period ``set_max_delay`` bounds read 6.666
instead of 7.5. The configuration was a copy of release 2.1's with the speed grade's limits
(``signoff/cfr_final_fast.limits.toml``) in place of the power limits, with ``def`` pointed at the layout
under test and ``[frozen]`` kept. The sign-off accepted the ECO layout without a GDS for this check, and the
recovered layout was given its own ``final.gds``. The port budgets, the uncertainty (0.25 ns setup, 0.05 ns
hold), the 5% derates and the 40 ns ``ring_clk`` are unchanged, so every core port path has 0.834 ns less
inside the block. The per-endpoint figures below come from an OpenSTA session on the sign-off's own
database, Liberty views and parasitics of each run, whose worst slack equals the sign-off's to the
picosecond. ``flow/worst_paths.tcl`` was run on the same runs and agrees to 0.000 ps.

=========================== ===================== ============ ============= ========= =========== ===========
Layout                      SHA-256 of the DEF    Setup 7.5 ns Setup 6.666   Endpoints TNS 6.666   Hold fast
                                                  (ns)         ns (ns)       failing   (ns)        (ns)
=========================== ===================== ============ ============= ========= =========== ===========
ECO stage, no recovery      ``a339e19f...``       +0.535       -0.299        82        -11.75      +0.091
Release 2.1, recovered      ``3858465a...``       +0.326       -0.508        156       -38.61      +0.093
=========================== ===================== ============ ============= ========= =========== ===========

The 7.5 ns figure of the ECO layout is a third slack run with the committed constraints and release 2.1's limits,
and that of the recovered layout is release 2.1's own sign-off. Every setup slack in ``clk`` moves by exactly the
0.834 ns between the periods, and the 1,007 endpoints in the ``ring_clk`` domain keep theirs. Hold, recovery,
removal and pulse width pass at every corner at 6.666 ns.

Failing endpoints by unit and stage
-----------------------------------

Every failing endpoint of the ECO layout is a register-to-register path in ``clk``. Cell arcs carry 98.3 to
99.7% of each data delay, and logic depths run from 30 to 43. A long net shows in the cell share, as the delay
of the cell that drives it, so the long-wire column adds up every hop of more than 200 um between a driver
and its load, with the driving arc's delay. A group is wire-bound where that sum is larger than its failure.
The stage of an endpoint is named by its end register, after the pipeline tables of the block specification
and the RTL, and numbered stages are the unit's own. Before and after give the worst D-pin slack of the stage
before and of the stage after in the same pipeline. For the loop controller, which has no sample pipeline,
before gives the slack at the start register's own D pin instead.

======================== ================================== ==== ====== ====== ===== ========= ========================== ======================= ===========
Unit                     Stage (end registers)              Ends Worst  Total  Depth Long      Before (ns)                After (ns)              Bound
                                                                 (ns)   (ns)         wire (ns)
======================== ================================== ==== ====== ====== ===== ========= ========================== ======================= ===========
``u_clipper``            5, product (``held5``)             29   -0.299 -6.406 30    0         4: -0.058                  output register: +2.221 logic
``u_meter``              mixer products (``product_*``)     5    -0.236 -0.600 34    0         operands: +0.307           mixer sum: +0.274       logic
``u_loop``               ACLR near band (``near_bound``)    4    -0.228 -0.560 35    0         start: +2.857                                      logic
``u_loop``               jump test (``hold``)               1    -0.209 -0.209 41    0         start: +1.764                                      logic
``u_peak_detector``      7, scale r G (``scale7``)          2    -0.197 -0.226 34    0         6: -0.007                  8: -0.030               logic
``u_clipper``            1, squares (``square_[iq]1``)      6    -0.194 -0.684 32    0.006     ``u_cancel_sum.y``: +0.254 2: +0.057               logic
``u_meter``              square sum (``energy``)            2    -0.163 -0.284 30    0         dump square: +0.016        subframe power: +0.200  logic
``u_gen[1].u_generator`` multiply 1 (``product_*``)         11   -0.154 -1.060 32    0.688     tap capture: +0.188        multiply 2: +0.049      logic
``u_loop``               CCDF count bound (``count_bound``) 2    -0.153 -0.249 40    0.271     start: +2.544                                      wire, logic
``u_gen[0].u_generator`` multiply 1 (``product_*``)         11   -0.152 -1.100 34    0.339     tap capture: +0.105        multiply 2: +0.146      logic
``u_peak_detector``      3, magnitude (``mag3``)            1    -0.101 -0.101 33    0.556     2: +0.657                  4: +1.286               wire
``u_peak_detector``      input power square (``square``)    2    -0.094 -0.156 34    0.276     3: -0.101                  power sum: +0.593       wire
``u_clipper``            4, scale (``scale4``)              1    -0.058 -0.058 33    0         3: -0.011                  5: -0.299               logic
``u_peak_detector``      8, excess x s (``exc_q``)          2    -0.030 -0.030 43    0.403     7: -0.197                  excess take: +5.447     wire
``u_clipper``            3, table (``rsqrt3``)              2    -0.011 -0.014 30    0         2: +0.057                  4: -0.058               skew
``u_peak_detector``      6, ratio dn R (``ratio6``)         1    -0.007 -0.007 36    0         5: +2.465                  7: -0.197               logic
======================== ================================== ==== ====== ====== ===== ========= ========================== ======================= ===========

No failing endpoint is an SRAM read or an SRAM input, and no port path fails. The skew column of the path reports
reads -0.11 to -0.21 ns on every failing path, but that is mostly the 5% derate on the unshared part of the two
clock paths, which here runs through each stage's own clock gate. With both latencies taken late, capture less
launch lies between -0.072 and +0.037 ns on all 82 paths, and the reconvergence credit returns part of the derate
(0.083 ns on the worst path). Only the clipper's stage 3, 11 ps short with -0.072 ns of tree skew, is bound by
skew.

Which groups need the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The clipper's stage 5 is the largest group (29 endpoints, 6.4 ns of the 11.7 ns total), all from one scale bit
through the two 12 x 12 products and the shift by ``7 + lc``. Stage 4 has no slack to give, but the output
register after it has +2.221 ns, and the sign and select already sit there as plain logic. The right shift by
``shift4`` can move behind ``held5`` with the shift amount carried along, which widens ``held5`` from 30 to 38
bits (17 bits a component and the 4-bit shift). On the worst path the last four cells, two ``a22oi``/``o21ai``
pairs that look like the shifter's mux levels, take 0.80 ns (7.009 to 7.807 ns of arrival), so the move (not
tried) should clear the group and leave stage 4 (-0.058 ns) room to push its own tail into stage 5.

The clipper's stage 1, the two squares, is short by 0.194 ns with +0.254 ns before it (the cancellation sum's
output register ``y``) and +0.057 ns after it. The squares therefore fit only if the cancellation sum's
subtraction moves back into its first stage, which has +1.143 ns, and the start of the squares follows it.

The peak detector's stages 6, 7 and 8 are three multiplies in a row (dn R, r G, x s), short by 0.007, 0.197
and 0.030 ns, while stage 5 (the reciprocal table) has +2.465 ns and stage 4 +1.286 ns. Part of the dn R
multiply can move into stage 5, which gives stage 6 room for the start of r G. The gain is a held copy from
stage 4 on, so its recoding for the r G multiply can also be done in stage 4 or 5.

Each generator's first multiply stage is short by about 0.15 ns. Neither of its data neighbours helps: the tap
capture is the SRAM read capture (+0.105 and +0.188 ns) and the sum stage has +0.146 and +0.049 ns. The
control and excess registers have slack, though. ``tap_active`` and ``tap_index`` have +3.5 to +4.2 ns at
their D pins, so the odd/even tap select can be decoded into a register a cycle ahead, and the excess is held
for the whole pulse from the excess take (+5.447 ns), so its recoding for the multiplier can be done there.

The meter's mixer products are short by 0.236 ns with about +0.3 ns on both sides, enough only to split the
products' last addition into the mixer sum stage. The meter's square sum (-0.163 ns) has +0.016 and +0.200 ns
around it and is bound by its 33-bit accumulate (``energy + square``). The three loop controller groups start
from registers with +1.7 to +2.9 ns at their own D pins (``aclr_limit``, ``jump``, ``multiply_bit``), so their
operands can be formed a cycle earlier in the loop's own sequence. The count bound also carries 0.271 ns of long
wire, without which it would pass.

Which groups need the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three peak detector groups are wire-bound. Stage 8 runs 2.0 mm of hops from ``scale7`` at (336, 903) to the
excess registers at (1084, 113) beside generator 0, which reads them one stage later with +5.447 ns to
spare. Placed by the detector, the excess registers would leave that wire to the generators' stage. Stage 3
(``hi2`` at (848, 514) to ``mag3`` at (490, 907), 0.556 ns of long wire) and the input power square (``mag3``
to ``square`` at (167, 1024), 0.276 ns) would pass without their long nets, by +0.455 and +0.182 ns. The
clipper's stage 3 is the only group bound by skew, and only by 11 ps.

The recovered layout
--------------------

The recovered layout fails on 156 endpoints. At their worst, the peak detector's stage 8, the generators'
first multiply and the peak detector's input power square are 0.32 to 0.48 ns below the ECO layout, while the
clipper's stage 5 is 0.16 ns above it.

=================================== ================ ================ =================== ==================
Unit, stage                         ECO layout       Recovered        ECO layout          Recovered
                                    endpoints        endpoints        worst (ns)          worst (ns)
=================================== ================ ================ =================== ==================
``u_peak_detector`` 8, excess x s   2                32               -0.030              -0.508
``u_gen[0]`` multiply 1             11               19               -0.152              -0.503
``u_gen[1]`` multiply 1             11               25               -0.154              -0.476
``u_peak_detector`` input power     2                3                -0.094              -0.446
``u_peak_detector`` 7, scale r G    2                3                -0.197              -0.443
``u_meter`` mixer products          5                8                -0.236              -0.437
``u_loop`` jump test                1                1                -0.209              -0.416
``u_clipper`` 1, squares            6                8                -0.194              -0.382
``u_loop`` ACLR near band           4                5                -0.228              -0.376
``u_loop`` CCDF count bound         2                4                -0.153              -0.365
``u_meter`` square sum              2                3                -0.163              -0.354
``u_gen[0]`` multiply 2             0                2                passes              -0.278
``u_peak_detector`` 6, ratio dn R   1                5                -0.007              -0.269
``u_meter`` dump square             0                2                passes              -0.141
``u_clipper`` 5, product            29               23               -0.299              -0.137
``u_clipper`` 4, scale              1                1                -0.058              -0.114
``u_peak_detector`` 3, magnitude    1                1                -0.101              -0.094
``u_gen[1]`` multiply 2             0                2                passes              -0.085
``u_clipper`` 2, compare            0                3                passes              -0.025
``u_loop`` CCDF sweep sum           0                6                passes              -0.012
``u_clipper`` 3, table              2                0                -0.011              passes
=================================== ================ ================ =================== ==================

The ten worst endpoints show the finding. On the recovered layout they lie within 36 ps (-0.508 to -0.472 ns)
and come from three groups, the endpoints of ten register groups lie within 100 ps of the worst (four on the
ECO layout), and 34 endpoints fall between -0.5 and -0.4 ns, where the ECO layout has none. Several of them
pass or nearly pass on the ECO layout:

==== ================================================ ========= ========== ============================== =========
Rank Recovered layout, endpoint                       Recovered ECO layout ECO layout, endpoint           ECO
                                                      (ns)      (ns)                                      layout
                                                                                                          (ns)
==== ================================================ ========= ========== ============================== =========
1    ``u_peak_detector.exc_i[10]``                    -0.508    +0.028     ``u_clipper.held5[19]``        -0.299
2    ``u_gen[0].u_generator.product_qq[27]``          -0.503    -0.101     ``u_clipper.held5[20]``        -0.295
3    ``u_gen[0].u_generator.product_iq[26]``          -0.485    -0.117     ``u_clipper.held5[22]``        -0.293
4    ``u_peak_detector.exc_i[1]``                     -0.481    +0.033     ``u_clipper.held5[18]``        -0.290
5    ``u_peak_detector.exc_i[2]``                     -0.478    +0.035     ``u_clipper.held5[23]``        -0.284
6    ``u_gen[1].u_generator.product_qi[26]``          -0.476    -0.154     ``u_clipper.held5[21]``        -0.283
7    ``u_peak_detector.exc_i[5]``                     -0.475    +0.056     ``u_clipper.held5[11]``        -0.279
8    ``u_peak_detector.exc_i[0]``                     -0.473    +0.039     ``u_clipper.held5[17]``        -0.267
9    ``u_peak_detector.exc_i[7]``                     -0.472    +0.039     ``u_clipper.held5[10]``        -0.265
10   ``u_gen[1].u_generator.product_qq[26]``          -0.472    -0.002     ``u_clipper.held5[4]``         -0.254
==== ================================================ ========= ========== ============================== =========

The ECO layout's ten are one group, the clipper's stage 5 from ``u_clipper.scale4[2]``, at depth 30 to 32.
Taken on the recovered layout, the wall would have sent the peak detector's stage 8 to the RTL at -0.508 ns,
although on the ECO layout it is short by 30 ps and only for its wire.

========================== ====================== ======================
Setup slack at 6.666 ns    ECO layout endpoints   Recovered endpoints
========================== ====================== ======================
-0.6 to -0.5 ns            0                      2
-0.5 to -0.4 ns            0                      34
-0.4 to -0.3 ns            0                      33
-0.3 to -0.2 ns            23                     20
-0.2 to -0.1 ns            32                     33
-0.1 to 0 ns               27                     34
0 to +0.1 ns               53                     53
========================== ====================== ======================

SRAM paths
----------

The SRAM clock pins lead the mean of the ``clk`` registers by 0.885 to 0.913 ns at the slow corner (register
mean 1.535 ns, SRAM pins 0.622 to 0.650 ns). On a path the lead is the register's clock latency less the
SRAM's, late for the launching clock and early for the capturing one, so it reads larger on the inputs (0.91
to 1.04 ns) and smaller on the reads (0.74 to 0.80 ns). Every SRAM path passes at 6.666 ns on the ECO layout.

======================================= =========== ======= ===== ======= ========== ===========================
Macro, port, pins                       ECO layout  Recov-  Depth Lead    Long wire  Worst start or end
                                        (ns)        ered                  (ns)
                                                    (ns)
======================================= =========== ======= ===== ======= ========== ===========================
``u_delay`` B read                      +0.227      +0.114  1     0.749   0.782      ``u_delay_line.x_delayed[9]``
``u_gen[0].u_pulse`` A read             +0.105      +0.160  2     0.739   1.114      ``access_read_data[0]``
``u_gen[1].u_pulse`` A read             +0.181      +0.213  1     0.770   0.975      ``access_read_data[6]``
``u_hist0`` A read                      +0.543      +0.391  1     0.796   0.596      ``u_histogram.read_data0[4]``
``u_hist1`` A read                      +0.275      +0.258  1     0.804   0.832      ``u_histogram.read_data1[3]``
``u_log`` A read                        +0.104      +0.106  1     0.757   1.024      ``u_regs.log_word[6]``
``u_delay`` A enables                   +2.292      +2.131  6     0.975   1.502      ``u_core_reset.stage1``
``u_delay`` A address                   +4.758      +4.784  1     0.943   0.043      ``write_address[7]``
``u_delay`` A data                      +4.216      +3.943  3     0.915   0.729      ``x[7]``
``u_delay`` B enables                   +2.290      +2.130  6     0.976   1.502      ``u_core_reset.stage1``
``u_delay`` B address                   +2.934      +3.071  7     0.935   0.921      ``write_address[2]``
``u_gen[0].u_pulse`` A enables          +1.639      +1.506  12    0.974   1.229      ``u_core_reset.stage1``
``u_gen[0].u_pulse`` A address          +2.100      +2.131  12    0.907   1.420      ``se``
``u_gen[0].u_pulse`` A data, mask       +1.948      +1.197  6     0.977   2.691      ``core_write_data[7]``
``u_gen[1].u_pulse`` A enables          +1.496      +1.172  13    0.986   0.981      ``u_core_reset.stage1``
``u_gen[1].u_pulse`` A address          +2.734      +2.703  11    0.919   0.869      ``se``
``u_gen[1].u_pulse`` A data, mask       +1.986      +1.401  6     0.989   1.406      ``core_write_data[7]``
``u_hist0`` A enables                   +1.341      +0.676  13    0.971   1.057      ``active_bank``
``u_hist0`` A address                   +2.913      +2.846  6     1.020   1.037      ``rd_bank``
``u_hist0`` B enables                   +2.543      +2.428  7     0.969   0.866      ``clear_busy``
``u_hist0`` B address                   +2.529      +2.379  8     0.969   1.709      ``clear_busy``
``u_hist0`` B data                      +0.574      +0.083  24    1.042   1.369      ``inc_forward1``
``u_hist1`` A enables                   +1.092      +0.501  14    0.971   1.071      ``active_bank``
``u_hist1`` A address                   +3.484      +3.521  5     1.020   0.248      ``rd_bank``
``u_hist1`` B enables                   +2.388      +2.298  7     0.968   1.544      ``clear_busy``
``u_hist1`` B address                   +2.404      +2.241  11    0.968   1.197      ``clear_busy``
``u_hist1`` B data                      +0.647      +0.251  24    1.042   1.319      ``inc_forward1``
``u_log`` A enables                     +2.259      +1.901  7     0.990   0.982      ``u_loop.state[2]``
``u_log`` A address                     +2.479      +1.663  6     0.990   1.356      ``u_loop.state[2]``
``u_log`` A data                        +3.063      +2.460  6     0.991   1.228      ``u_loop.clip_count[15]``
======================================= =========== ======= ===== ======= ========== ===========================

Port A of ``u_delay`` and port B of each histogram bank are only written, and port B of ``u_delay`` and port
A of each bank are only read, so those rows are left out. The tightest SRAM input is the histogram's write data
from the read-modify-write (depth 24, +0.574 ns), which pays the full lead of 1.042 ns and cannot take a stage.
On the recovered layout it is down to +0.083 ns. The worst enable is ``u_hist1``'s ``A_MEN`` at +1.092 ns, and
the reads keep 0.10 to 0.54 ns at the slow corner.

Ports
-----

The internal share is the period less the port budget.

============================== ============ ============== =========== =========== ==============================
Ports                          Budget (ns)  Internal share ECO layout  Recovered   Worst path
                                            at 6.666 ns    (ns)        (ns)
                                            (ns)
============================== ============ ============== =========== =========== ==============================
``s_axis_t*`` in               2.7          3.966          +1.079      +1.081      ``s_axis_tvalid`` to ``x[7]``
``sf_strobe`` in               3.4          3.266          +1.450      +1.530      to ``u_loop.strobe_q``
``m_axis_t*`` out              2.7          3.966          +2.658      +2.660      from ``m_axis_tvalid``
``obs_in_*``                   4.1          2.566          +0.121      +0.039      to ``u_obs_pipe.data1``
``obs_out_*``                  3.4          3.266          +2.148      +2.151      from ``u_obs_pipe.obs_out_data``
``ring_in_*`` (``ring_clk``)   18.0         22.0           +20.481     +20.481     to ``u_ring_node.stage_valid[1]``
``ring_out_*`` (``ring_clk``)  18.0         22.0           +20.891     +20.896     from ``u_ring_node.stage_data``
``scan_in*``                   2.7          3.966          +1.766      +1.752      to ``u_loop.dropped[1]``, scan
``scan_out*``                  2.7          3.966          +1.771      +1.278      from ``u_loop.cumulative_bin[7]``
``rst_n``, ``ring_rst_n``      one period   6.666          +4.483      +4.418      to ``u_ring_reset.stage0``
``scan_en``, ``test_mode``     one period   6.666          +1.050      +0.997      to ``u_regs.t_min[6]``, scan
                                                                                   enable
============================== ============ ============== =========== =========== ==============================

Every port group passes. ``obs_in`` is the tight one, and it is bound by a wire. Its pins are on the north
edge, while the first stage of ``u_obs_pipe`` (``data1``) is placed by the south edge next to the output stage,
so the input path crosses the die (a 0.9 mm hop and 1.41 ns of long wire). With ``data1`` placed by the north
pins the crossing would move to the register-to-register stage with the full period.

Hold
----

The five worst hold paths at the fast corner are the same at 6.666 and 7.5 ns, to the picosecond:

==== ==================================== ============================================ ========== ==========
Rank Start                                End                                          ECO layout Recovered
                                                                                       (ns)       (ns)
==== ==================================== ============================================ ========== ==========
1    ``scan_in[3]``                       ``u_obs_pipe.obs_out_data[64]/SCD``          +0.0914    +0.0925
2    ``u_peak_detector.peak6/Q``          ``u_regs.read_data[16]/SCD``                 +0.0993    +0.0988
3    ``u_loop.cumulative[30]/Q``          ``u_regs.read_data[9]/SCD``                  +0.1014    +0.1011
4    ``u_loop.cumulative[3]/Q``           ``u_regs.read_data[19]/SCD``                 +0.1036    +0.1035
5    ``u_loop.cumulative[2]/Q``           ``u_regs.read_data[21]/SCD``                 +0.1045    n/a
==== ==================================== ============================================ ========== ==========

On the recovered layout ``u_peak_detector.scale7[6]`` into ``u_loop.data_bin[3]/SCD`` (+0.0989 ns) comes third,
and the fifth path above is not among its five.

What was not done
-----------------

No layout was built or repaired at 6.666 ns, and no RTL was changed. Both layouts were repaired against
7.5 ns, so the failing paths still carry the small cells that sufficed there (29 of the worst path's 32 cells
are of size 1), and a repair at the new period will recover part of each logic-bound group. The groups are
logic-bound at their present sizes. The neighbour slacks above are those of release 2.1's netlist, so they
show where logic can go, not what it will cost there, and none of the moves named above was tried.

The long-wire sum is an estimate from pin locations in the DEF (hops over 200 um, with their driver's arc),
and the classification into logic, wire and skew follows it. Only the slow corner was analysed per endpoint.
The sign-off's typical and fast corners pass setup (+1.03 and +1.54 ns on the ECO layout), and scan shift at
40 ns was timed by the same runs and passes. The sign-off's other checks were not run on either scratch
configuration, and the design file's target period still reads 7.5 ns, which the slack check does not read.
The per-endpoint session and its grouping are not part of the flow. ``flow/worst_paths.tcl`` lists the ten
worst of each layout and agrees with them.

Failing endpoints of the ECO layout
-----------------------------------

One worst path per endpoint, at the slow corner. The skew is with derates, as in the path reports.

.. code-block:: text

     slack depth   data    skew  start                                        end
    -0.299  32  6.316  -0.122  u_clipper.scale4[2]/Q                        u_clipper.held5[19]/D
    -0.295  32  6.315  -0.122  u_clipper.scale4[2]/Q                        u_clipper.held5[20]/D
    -0.293  32  6.310  -0.122  u_clipper.scale4[2]/Q                        u_clipper.held5[22]/D
    -0.290  32  6.310  -0.122  u_clipper.scale4[2]/Q                        u_clipper.held5[18]/D
    -0.284  32  6.304  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[23]/D
    -0.283  32  6.306  -0.122  u_clipper.scale4[2]/Q                        u_clipper.held5[21]/D
    -0.279  30  6.279  -0.123  u_clipper.scale4[2]/Q                        u_clipper.held5[11]/D
    -0.267  32  6.292  -0.122  u_clipper.scale4[2]/Q                        u_clipper.held5[17]/D
    -0.265  30  6.268  -0.123  u_clipper.scale4[2]/Q                        u_clipper.held5[10]/D
    -0.254  30  6.269  -0.125  u_clipper.scale4[2]/Q                        u_clipper.held5[4]/D
    -0.253  30  6.265  -0.125  u_clipper.scale4[2]/Q                        u_clipper.held5[1]/D
    -0.252  30  6.256  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[9]/D
    -0.251  30  6.262  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[12]/D
    -0.251  30  6.264  -0.126  u_clipper.scale4[2]/Q                        u_clipper.held5[5]/D
    -0.247  30  6.267  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[6]/D
    -0.246  30  6.262  -0.125  u_clipper.scale4[2]/Q                        u_clipper.held5[2]/D
    -0.238  32  6.271  -0.121  u_clipper.scale4[2]/Q                        u_clipper.held5[16]/D
    -0.236  36  6.292  -0.116  u_meter.sample_q[2]/Q                        u_meter.product_q[23]/D
    -0.231  30  6.249  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[7]/D
    -0.228  37  6.230  -0.155  u_regs.aclr_limit[0]/Q                       u_loop.near_bound[31]/D
    -0.228  33  6.255  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[0]/D
    -0.216  30  6.233  -0.125  u_clipper.scale4[2]/Q                        u_clipper.held5[3]/D
    -0.209  41  6.247  -0.125  u_loop.jump[1]/Q                             u_loop.hold/D
    -0.197  34  6.087  -0.209  u_peak_detector.gain6[2]/Q                   u_peak_detector.scale7[12]/D
    -0.194  33  6.217  -0.138  u_cancel_sum.y[16]/Q                         u_clipper.square_q1[29]/D
    -0.191  32  6.199  -0.138  u_cancel_sum.y[16]/Q                         u_clipper.square_q1[30]/D
    -0.186  31  6.205  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[8]/D
    -0.184  30  6.188  -0.125  u_clipper.scale4[2]/Q                        u_clipper.held5[24]/D
    -0.175  35  6.215  -0.116  u_meter.sample_q[2]/Q                        u_meter.product_q[22]/D
    -0.163  30  6.170  -0.110  u_meter.square_first/Q                       u_meter.energy[32]/D
    -0.161  32  6.172  -0.138  u_cancel_sum.y[16]/Q                         u_clipper.square_q1[28]/D
    -0.155  35  6.158  -0.155  u_regs.aclr_limit[0]/Q                       u_loop.near_bound[30]/D
    -0.154  31  6.168  -0.133  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_qi[26]/D
    -0.154  31  6.180  -0.125  u_clipper.scale4[2]/Q                        u_clipper.held5[15]/D
    -0.153  40  6.138  -0.170  u_loop.multiply_bit[0]/Q                     u_loop.count_bound[30]/D
    -0.152  34  6.152  -0.134  u_gen[0].u_generator.excess_q11[1]/Q         u_gen[0].u_generator.product_qi[27]/D
    -0.150  32  6.163  -0.132  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_qi[27]/D
    -0.146  35  6.127  -0.162  u_gen[0].u_generator.tap_active/Q            u_gen[0].u_generator.product_ii[26]/D
    -0.140  34  6.157  -0.135  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_iq[25]/D
    -0.138  34  6.156  -0.136  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_iq[26]/D
    -0.134  30  6.150  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[25]/D
    -0.134  31  6.136  -0.135  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_qi[25]/D
    -0.132  33  6.150  -0.132  u_gen[0].u_generator.excess_q11[1]/Q         u_gen[0].u_generator.product_qi[26]/D
    -0.131  36  6.116  -0.162  u_gen[0].u_generator.tap_active/Q            u_gen[0].u_generator.product_ii[27]/D
    -0.125  30  6.140  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[26]/D
    -0.123  32  6.139  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[27]/D
    -0.121  30  6.117  -0.110  u_meter.square_first/Q                       u_meter.energy[31]/D
    -0.117  39  6.099  -0.162  u_gen[0].u_generator.tap_index[0]/Q          u_gen[0].u_generator.product_iq[26]/D
    -0.111  30  6.128  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[13]/D
    -0.109  31  6.122  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[28]/D
    -0.107  34  6.114  -0.135  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_iq[27]/D
    -0.103  33  6.114  -0.137  u_gen[0].u_generator.excess_q11[1]/Q         u_gen[0].u_generator.product_qi[25]/D
    -0.102  35  6.092  -0.160  u_regs.aclr_limit[0]/Q                       u_loop.near_bound[29]/D
    -0.101  34  6.098  -0.135  u_gen[0].u_generator.excess_q11[2]/Q         u_gen[0].u_generator.product_qq[27]/D
    -0.101  33  6.048  -0.149  u_peak_detector.hi2[0]/Q                     u_peak_detector.mag3[16]/D
    -0.096  40  6.070  -0.173  u_loop.multiply_bit[0]/Q                     u_loop.count_bound[31]/D
    -0.094  34  6.087  -0.155  u_peak_detector.mag3[2]/Q                    u_peak_detector.square[11]/D
    -0.089  33  6.089  -0.135  u_gen[0].u_generator.excess_q11[2]/Q         u_gen[0].u_generator.product_qq[26]/D
    -0.084  34  6.130  -0.119  u_meter.sample_i[2]/Q                        u_meter.product_i[23]/D
    -0.084  32  6.103  -0.137  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_ii[24]/D
    -0.083  32  6.103  -0.136  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_ii[26]/D
    -0.079  31  6.124  -0.120  u_meter.cosine[1]/Q                          u_meter.product_common[23]/D
    -0.075  35  6.069  -0.160  u_regs.aclr_limit[0]/Q                       u_loop.near_bound[28]/D
    -0.069  32  6.077  -0.136  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_ii[27]/D
    -0.069  39  6.049  -0.162  u_gen[0].u_generator.tap_index[0]/Q          u_gen[0].u_generator.product_iq[27]/D
    -0.067  31  6.086  -0.138  u_cancel_sum.y[16]/Q                         u_clipper.square_q1[27]/D
    -0.065  31  6.068  -0.134  u_cancel_sum.y[3]/Q                          u_clipper.square_i1[30]/D
    -0.062  35  6.042  -0.155  u_peak_detector.mag3[2]/Q                    u_peak_detector.square[10]/D
    -0.060  31  6.072  -0.124  u_clipper.scale4[2]/Q                        u_clipper.held5[29]/D
    -0.058  33  6.078  -0.150  u_clipper.mantissa3[0]/Q                     u_clipper.scale4[11]/D
    -0.058  30  6.068  -0.135  u_gen[0].u_generator.excess_i11[2]/Q         u_gen[0].u_generator.product_ii[25]/D
    -0.030  43  6.016  -0.147  u_peak_detector.scale7[2]/Q                  u_peak_detector.exc_q[1]/D
    -0.029  33  5.932  -0.209  u_peak_detector.gain6[2]/Q                   u_peak_detector.scale7[11]/D
    -0.025  34  6.073  -0.116  u_meter.sample_q[2]/Q                        u_meter.product_q[21]/D
    -0.011  30  5.931  -0.212  u_clipper.index2[0]/Q                        u_clipper.rsqrt3[10]/D
    -0.007  36  6.012  -0.158  u_peak_detector.recip5[2]/Q                  u_peak_detector.ratio6[11]/D
    -0.006  31  6.022  -0.138  u_cancel_sum.y[16]/Q                         u_clipper.square_q1[26]/D
    -0.003  30  5.919  -0.213  u_clipper.index2[0]/Q                        u_clipper.rsqrt3[8]/D
    -0.002  33  6.015  -0.132  u_gen[0].u_generator.excess_q11[1]/Q         u_gen[0].u_generator.product_qi[24]/D
    -0.002  36  5.999  -0.136  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_qq[26]/D
    -0.001  36  6.009  -0.136  u_gen[1].u_generator.tap_active/Q            u_gen[1].u_generator.product_qq[27]/D
    -0.000  43  5.995  -0.148  u_peak_detector.scale7[2]/Q                  u_peak_detector.exc_q[2]/D
