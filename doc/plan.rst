Jabuticaba-CFR block specification
==================================

Jabuticaba-CFR is the transmit crest-factor-reduction block of a private-LTE radio unit's front-end ASIC.
The ASIC carries one instance per transmit path. The block lowers the peak-to-average power ratio of the
transmit signal by peak cancellation. A detector finds samples whose magnitude exceeds a threshold, an
allocator hands each such peak to one of a few cancellation pulse generators, and the sum of the
generators' scaled 64-tap pulses is subtracted from the delayed signal. Once per 1 ms subframe a loop
controller looks at the output's CCDF and adjacent-channel power and steps the threshold and the pulse gain.

The block is built in IHP SG13G2 at 133 MHz. It holds about 31,000 cells and six SRAMs in the base revision,
with two pulse generators. A final revision adds a polar hard clipper with the same pins, macros and outline.

How the interface looks from outside, register by register, is in the interface specification. The
integration notes give the chip team what it needs to place and power the block.

Data flow
---------

Samples arrive on the west edge as an AXI4-Stream without backpressure (no ``tready``), at most one complex
sample per cycle. The radio delivers 122.88 MSPS into a 133 MHz clock, so about one cycle in thirteen carries
no sample.

.. code-block:: text

   s_axis -> input register -+-> peak_detector -> pulse_allocator -> pulse_generator x G -+
                             |                                                             |
                             +-> delay_line (u_delay) ----------------------------------> cancel_sum
                                                                                           |
   m_axis <- output register <- clipper slot (5 stages) <------------------------------------+
                |
                +-> ccdf_histogram (u_hist0, u_hist1) -> loop_controller -> threshold, gain, log (u_log)
                +-> aclr_meter ---------------------------^

   ring_in -> ring_node -> ring_out          ring_node <-> ring_bridge <-> cfr_regs (clk)
   obs_in  -> obs_pipe (two stages) -> obs_out

Units
-----

=================== ====================================================================== ===============
Unit                Function                                                               Clock
=================== ====================================================================== ===============
``peak_detector``   magnitude, local maximum, threshold test, excess scaled by the gain,   ``clk``
                    input power per subframe
``pulse_allocator`` gives a peak to the lowest-numbered idle generator, counts dropped      ``clk``
                    peaks
``pulse_generator`` tap counter, pulse SRAM, 16 x 12 complex multiply (G instances)        ``clk``
``delay_line``      circular buffer in a two-port SRAM, written and read once per sample   ``clk``
``cancel_sum``      sum of the generator outputs, subtraction, saturation                  ``clk``
``sample_delay``    the clipper slot in the base revision, five plain registers            ``clk``
``ccdf_histogram``  256-bin histogram of the output magnitude in two banks                 ``clk``
``aclr_meter``      NCO shift, integrate-and-dump filter, power per channel                ``clk``
``loop_controller`` CCDF search, ACLR test, bounded threshold and gain steps, log          ``clk``
``ring_node``       frame forwarding and execution on the register ring                    ``ring_clk``
``ring_bridge``     one-request toggle handshake between the two clocks                     both
``cfr_regs``        register file, pulse-table and log access                              ``clk``
``obs_pipe``        two register stages on the observation bus of another block            ``clk``
=================== ====================================================================== ===============

The generator count G is a package constant (``GENERATORS`` in ``cfr_pkg``). The accepted range is 2 to 4.
It was set once, after the first synthesis, to the value whose cell count came nearest 30,500 (see
`Sizing`_). Throughput is one sample per cycle at any G. Each generator cancels one peak per 64-sample window.

Samples and number formats
--------------------------

``s_axis_tdata`` and ``m_axis_tdata`` carry I in bits 15:0 and Q in bits 31:16, each a 16-bit two's complement
value (full scale is 32768). In the formulas below ``>>`` is an arithmetic shift right, which rounds towards
minus infinity, and ``sat16`` clamps to [-32768, 32767].

================ ======================= ===================================================
Quantity         Format                  Range
================ ======================= ===================================================
sample I, Q      signed 16 bit           -32768 to 32767
magnitude m      unsigned 17 bit         0 to 45056, the estimate's largest value
threshold T      unsigned 16 bit         same scale as m
pulse gain G     unsigned Q1.11, 12 bit  0 to 4095/2048
ratio r          unsigned Q0.12          0 to 4095/4096
pulse tap        signed Q1.11, 12 bit    I and Q each
excess e         signed 16 bit           same scale as the samples
================ ======================= ===================================================

Pipeline and latency
--------------------

The input register loads ``s_axis_tdata`` when ``s_axis_tvalid`` is high, and its registered valid is the
sample enable. Every datapath register after it, up to and including the output register, advances only on
the sample enable, so the delay in samples does not depend on valid gaps. ``m_axis_tvalid`` is the sample
enable registered at the output register, so every input sample gives exactly one output sample.

With a valid on every cycle, output sample y[n] is on ``m_axis_tdata`` in the cycle in which x[n+54] is on
``s_axis_tdata``. The sample delay D is therefore 54, the limit. It is the same in both revisions because the
base revision carries the clipper's five stages as plain registers.

========================================= ==================== =========
Step                                      Unit                 Samples
========================================= ==================== =========
Input register                            ``cfr``              1
Magnitude estimate                        ``peak_detector``    3
Local maximum and threshold test          ``peak_detector``    2
Excess and gain                           ``peak_detector``    3
Allocation                                ``pulse_allocator``  1
Pulse read (address, SRAM, capture)       ``pulse_generator``  2
Complex multiply                          ``pulse_generator``  2
Sum and subtract                          ``cancel_sum``       2
Clipper (final) or delay registers (base) ``polar_clipper``    5
Output register                           ``cfr``              1
Half pulse                                                     32
Total                                                          54
========================================= ==================== =========

The main signal waits in the delay line while the peak is found and its pulse is read, so that tap 32 of the
pulse meets the peak sample itself. After a core reset ``m_axis_tvalid`` stays low until the output register
carries y[0], the first sample accepted after the reset. No stale delay-line word leaves the block.

We write se\ :sub:`k` for the sample enable of x[k], that is the cycle after x[k] is accepted, in which the
input register holds x[k]. The threshold, gain, enable and ``pulses_valid`` that apply to x[n] are the values
in the cycle of se\ :sub:`n+3`. The peak detector takes them into pipeline registers there and carries them
with the sample, so the peak test and the excess of one sample always use the same threshold and gain.

Peak detection
--------------

Magnitude
~~~~~~~~~

The magnitude is a two-term max/min estimate that needs no multiplier:

.. code-block:: text

   a = |I|,  b = |Q|,  hi = max(a, b),  lo = min(a, b)
   m = max(hi, hi - (hi >> 3) + (lo >> 1))

Its error against sqrt(I\ :sup:`2` + Q\ :sup:`2`) lies between -3.0% and +0.8%. The worst low reading is at
14 degrees from an axis, the worst high one near 30 degrees. The same estimate serves the histogram. A peak
that is underestimated by 3% is cancelled 3% less, which the loop absorbs because it regulates the measured
CCDF rather than an absolute level.

Local maximum and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample n is a peak when cancellation is enabled, a pulse bank is valid and

.. code-block:: text

   m[n] > T  and  m[n] >= m[n-1]  and  m[n] > m[n+1]

A plateau of equal magnitudes therefore reports exactly one peak, its last sample. The test needs the next
sample's magnitude, which is one of the two samples of this step. After a core reset m[n-1] of the first
sample reads as zero.

Excess
~~~~~~

For a peak x = (I, Q) with magnitude m, the excess is the part of x above the threshold, scaled by the
pulse gain, e = x (1 - T/m) G. The ratio 1 - T/m needs a reciprocal, which we take from a 128-entry table after
normalizing m:

.. code-block:: text

   d   = m - T                       (positive for a peak)
   lz  = leading zeros of m as a 17-bit value
   mn  = m << lz,  dn = d << lz      (bit 16 of mn is set)
   R   = RECIP[mn[15:9]],  RECIP[i] = round(2^33 / (2^16 + 512 i + 256))
   r   = min((dn * R) >> 21, 4095)   (Q0.12)
   s   = (r * G) >> 11               (13 bits)
   e_I = sat16((I * s) >> 12),  e_Q = sat16((Q * s) >> 12)

Each table entry is the reciprocal at the middle of its interval, so its relative error stays below 0.4%.
The ratio r is within 0.4% plus one LSB of 1 - T/m. These bounds were computed over every 17-bit magnitude by
the reference model (``model/bounds.py``).

Allocation and generators
-------------------------

A qualified peak goes to the lowest-numbered idle generator in the same sample. When every generator is
busy the peak is dropped and counted in ``PEAKS_DROPPED``. A generator given a peak at sample t plays its 64
taps over the next 64 samples and can take a new peak at sample t+64, so a peak exactly 64 samples after
another can reuse the same generator.

Each generator holds its pulse in a 64 x 64 single-port SRAM in two banks of 64 taps. Generator g's
contribution for output sample n, while it holds the peak of sample n\ :sub:`g`, is tap k = n - n\ :sub:`g` +
32 of its latched bank, for 0 <= k <= 63:

.. code-block:: text

   c_I = (e_I p_I - e_Q p_Q) >> 11,   c_Q = (e_I p_Q + e_Q p_I) >> 11     (18-bit, not saturated)

The generator reads one SRAM word per two taps. Its read data is captured in the cycle after each of its reads,
whatever the sample enable does, so a register-ring access in a later cycle cannot replace it. Ring accesses to
the pulse table take the cycles in which the generator does not read.

The host loads a new pulse into the inactive bank and then writes the commit bit. The bank select changes at
the first accepted strobe after the commit. Each generator latches the bank select when it is given a peak and
keeps it for the whole pulse, so a swap never cuts a pulse in two. A ring write to a bank that a busy generator
holds is refused.

After every core reset ``pulses_valid`` is cleared and no peak is allocated until a commit has taken effect.
The SRAM contents survive a core reset. A tap write that reached its SRAM before the reset took hold reports
OK, and one that did not reports REFUSED and changes nothing, but a host that loses track of a table during a
reset has no way to tell which bank is whole. The host therefore reloads the pulse tables after a core reset.

Delay line and cancellation sum
-------------------------------

The delay line is a circular buffer in a 256 x 32 two-port SRAM. Port A writes each input sample and port B
reads the sample written the fixed number of samples earlier that aligns it with tap 32 of its pulses. The
subtractor forms

.. code-block:: text

   y[n] = sat16(x[n] - sum over busy generators of c_g)

on I and Q separately.

Polar clipper (final revision)
------------------------------

The base revision fills the clipper slot with five plain registers (``u_clipper_slot``). The final revision puts
a polar hard clipper there (``u_clipper``, module ``polar_clipper``). It guarantees that no output sample is
larger in magnitude than the clipping threshold ``CLIP_T``, and it counts the samples that it clips. The count is
the loop controller's third input. Both revisions have the same delay, pins and SRAMs.

A hard clipper cannot work from the detector's max/min estimate, which reads up to 3% low, so the clipper
compares the exact squared magnitude I\ :sup:`2` + Q\ :sup:`2` with ``CLIP_T``\ :sup:`2`. A sample at or under
the threshold leaves unchanged, and so does every sample while ``CTRL.clip_enable`` is low. A sample over the
threshold is multiplied by a scale s that is never larger than ``CLIP_T`` / \|y\|, so its magnitude ends at or
just under the threshold and its phase is kept.

Arithmetic
~~~~~~~~~~

With a = \|I\| and b = \|Q\| as unsigned 16-bit values (\|-32768\| is 32768) and C the threshold:

.. code-block:: text

   S     = a^2 + b^2                      exact, at most 2^31
   over  = clip_enable and S > C^2
   e     = leading zero bit pairs of S as a 32-bit word, so that xn = S << 2e lies in [2^30, 2^32)
   index = {xn[31], xn[30:26]} if xn[31] else {0, xn[29:25]}          segment, 0 to 63
   frac  = xn[25:20]            if xn[31] else xn[24:19]               position in the segment, truncated
   r     = BASE[index] - ((SLOPE[index] * (frac + 1) + 63) >> 6)       1/sqrt of xn / 2^30, Q0.12
   lc    = leading zeros of C as a 16-bit word
   cm    = ((C << lc) mod 2^16) >> 4                                   12 bits
   s     = (cm * r) >> 12                                              12 bits
   an    = (a << e) >> 4,  bn = (b << e) >> 4                          12 bits
   I'    = sign(I) ((an * s) >> (7 + lc)),  Q' = sign(Q) ((bn * s) >> (7 + lc))

The table covers x = xn / 2\ :sup:`30` in [1, 4) with 32 segments per octave. For segment i, with ends x0 and
x1 and g(x) = 1/sqrt(x), the entries are

.. code-block:: text

   BASE[i]  = floor(4096 (g(x0) - E_i))       E_i: largest gap between the chord and g on the segment
   SLOPE[i] = ceil(4096 (g(x0) - g(x1)))

Because 1/sqrt is convex, the chord between the segment's ends lies above the curve, and a plain interpolation
reads high. Lowering each entry by its segment's chord error, evaluating the chord at the upper end of the
truncated position (frac + 1), and rounding every later product down make r a lower bound of 4096 g(x), and the
output a lower bound of the exact clipped value. Each truncation of a, b and C to 12 bits also rounds towards
zero. The magnitude of a clipped output is therefore at most C, whatever the input.

The reference model checks these bounds exhaustively with exact integer arithmetic (``python3 -m
model.clip_bounds``). Over all 4096 table steps, r never exceeds 4096 g(x) at the step's upper end, and it falls
at most 0.126% short. Over every threshold mantissa and every step, s falls at most 0.255% short of the exact
scale. A clipped sample therefore ends with

.. code-block:: text

   C (1 - 0.3244%) - 1.414 LSB  <  |y'|  <=  C

The fixed 1.4 LSB comes from truncating each output component, and it dominates for thresholds below about 500.
The same command runs every angle step on circles at 1, 1.0001, 1.01, 1.5 and 2 times the threshold, the axes
and the full-scale edges, for 27 thresholds from 0 to 65535. No output exceeded its threshold, no sample at or
under it changed, and the lowest clipped magnitude was 0.21% under the threshold at 20000 and 0.18% at 32767.
A threshold of 46341 or more clips nothing, because no 16-bit sample is that large.

Two cases from the review of the plan show why the rounding matters. With a plain interpolation and rounding of
the last product only, y = (16575, 0) at ``CLIP_T`` = 16000 came out as 16003, and (15000, 20000) at 20000 as
(12000, 16001), magnitude 20000.8. Here they give (15981, 0) and (11989, 15986), magnitude 19982.2.

Pipeline
~~~~~~~~

================================ ==================================================================
Stage                            Work
================================ ==================================================================
1 squares                        a\ :sup:`2`, b\ :sup:`2` (folded squarers)
2 sum, compare, normalize        S, over, e, segment and position
3 table and interpolation        r, and a and b shifted by e
4 scale                          s = cm r, from the threshold's normalized form
5 product                        the two 12 x 12 products, shifted by 7 + lc
================================ ==================================================================

The sign and the choice between y and the clipped sample follow stage 5 as plain logic in front of the output
register. Every stage advances on the sample enable, like the base's registers in the slot. The enable and the
threshold that apply to a sample are those in the cycle in which it enters stage 1.

A comparison with C\ :sup:`2` needs the square of the register's value. The clipper keeps a working pair
(C, C\ :sup:`2`), which resets to (32767, 32767\ :sup:`2`). When ``CLIP_T`` differs from the working C, a
shift-and-add square of the new value runs for 16 cycles, and C and C\ :sup:`2` then change together. A change
during the square would restart it, but ring writes to one node come at least 12 ring cycles (64 core
cycles) apart, so every square ends before the next write. A write to ``CLIP_T`` therefore takes effect at most 18 cycles after it
is executed. Until then samples use the old threshold. Hosts change ``CLIP_T`` with the stream idle, or accept
that the old threshold applies to the samples of those cycles. This avoids a third squarer for a value that
changes rarely.

Size
~~~~

The plan allowed the clipper about 2,500 cells, 8% of the base. The exact compare needs two exact 16-bit squares,
which cost about 650 cells each even in a folded form, so the count is set by the squares and the three
12 x 12 products. Synthesized alone, the clipper takes about 4,900
cells and 64,000 um2, twice the budget, even with its five stages clocked through a clock gate on the sample
enable rather than through a multiplexer in front of every register (run 021). Narrower arithmetic would change
the specified results and their error bound. The final revision therefore also clocks the wide registers of the
other units that load on an enable (the register file, the peak detector's sample pipeline, ``cancel_sum``, the
allocator, the loop controller, the generators' tap registers, the meter and the output register) through 61
clock gates in all, in place of about 2,500 multiplexers. Registers with a reset sit behind gates that also
open while the reset is held. The final netlist then has 31,763 cells at synthesis against the base's 31,042,
and 5.9% more standard-cell area, which puts it near 53% utilization in the frozen outline.

Clip count
~~~~~~~~~~

Each clipped output sample adds one to a 16-bit count that saturates at 65535. An output sample counts in the
same subframe as in the histogram and in the sample count N: a sample loaded into the output register in the
cycle of an accepted strobe belongs to the new subframe, and samples during the clear pass after a core reset are
not counted. At each accepted strobe the count is latched as ``CLIP_COUNT``, together with the histogram and the
meter, and restarts. A core reset clears both. A ring reset alone does not touch them. The first subframe after a
core reset is partial, and the loop takes no step at its strobe anyway.

Output CCDF histogram
---------------------

Every output sample adds one to bin ``min(m(y) >> 7, 255)``, where m is the magnitude estimate above. The 256
bins hold 32-bit counts that saturate. There are two banks, ``u_hist0`` and ``u_hist1``, each a 256 x 32
two-port SRAM. The active bank is read on port A and written on port B by a pipelined read-modify-write. Read
data is captured in a register at the macro's pins, and the increment and the forwarding of same-bin hits take
exactly one cycle from that register to the write port.

The macro does not handle a read and a write of the same address in one cycle, and a read issued before an
earlier update is written returns the old count. Each sample in flight therefore carries its bank, and a read is
forwarded from an outstanding update only when both bank and bin match. Back-to-back and one-apart same-bin
samples are both forwarded.

At an accepted strobe the active bank swaps at once. The loop controller then reads the old bank on port A and
clears it on port B, starting once the read-modify-write pipeline has drained of old-bank samples. A strobe that
arrives before this sweep ends is ignored, and ``STATUS.strobe_missed`` is set.

After a core reset both banks are cleared in one 256-cycle pass before counting starts. Outputs that appear on
``m_axis`` up to the 257th cycle after the core reset ends, counting the first cycle out of reset as one, are
not counted in the histogram, N or the clip count, and later ones are. A strobe during the pass is ignored and
flagged like one during a sweep.

Adjacent-channel power meter
----------------------------

The meter shifts the output signal by a numerically controlled oscillator so that the adjacent channel lies at
DC, and integrates it. It measures the lower channel in one subframe and the upper one in the next, starting
with the lower channel after a reset.

.. code-block:: text

   phase   += NCO_FREQ on each metered output sample (16 bits, not reset by strobes)
   (c, s)   = quarter-wave table Q[i] = round(2047 sin(pi/2 (i + 0.5)/64)), i = 0..63, at phase[15:8]
   y'       = (y >> 4) << 4  for I and Q
   upper:     z_I = (y'_I c + y'_Q s) >> 11,   z_Q = (y'_Q c - y'_I s) >> 11
   lower:     the same with s negated
   every 16 samples:  P += ((A_I >> 4)^2 + (A_Q >> 4)^2) >> 12,  A = sum of the last 16 z   (32-bit, saturating)

A sample reads the table at the phase before its own increment, which is 0 for the first metered sample after a
reset. The table entries sit half a step off the axes, so the cosine is the same table read backwards and no
entry is needed for a sine of one. Only the top 12 bits of each sample reach the mixer, which keeps its
multipliers at 12 x 12. The quantization noise this adds lies 70 dB below full scale, well under any
adjacent-channel limit.

At an accepted strobe the finished channel's power is stored in ``P_LOWER`` or ``P_UPPER`` and the
accumulation restarts, dropping a partial block of fewer than 16 samples. A block completed by an output
transfer of the old subframe counts in the old channel even when its square is still in the meter's pipeline
at the strobe, because the strobe travels down the pipeline with the samples and the power is stored once the
last such block is added. The new channel's first block starts with the first output transfer of the new
subframe. With ``CTRL.meter_enable`` low the meter does not advance and stores nothing, and the channel still
alternates at every strobe.

The meter keeps the latest power of each channel, and the loop compares the larger of
the two with its limit. With a single channel per decision, a lower channel 2 dB over the limit and an upper
one 2 dB under it would make the loop step one way and back at alternate subframes, and the lower channel would
stay over its limit.

Loop controller
---------------

The loop runs once per accepted strobe. At the strobe it swaps the histogram banks, stores the meter's
channel, latches the input power ``P_IN`` of the subframe and the sample count N of the subframe, and starts
the sweep. ``P_IN`` is the sum of (m\ :sup:`2` >> 20) over the input samples of the subframe, 32-bit and
saturating.

The sweep walks the old bank from bin 255 down, accumulating counts. The measured bin M is the first bin at
which the accumulated count exceeds (N x ``CCDF_PROB``) >> 16, or 0 if none does. The decision then is:

=============================================== =====================================================
Condition (first that holds)                    Step
=============================================== =====================================================
first accepted strobe after reset, or loop off  none, logged as skipped
input power jumped, or ``P_IN`` zero            none (hold)
both channels measured since the reset and      none, when the ACLR is over its limit or M is
``CTRL.meter_enable`` high, the larger not      above ``M_TARGET``
measured since the last step
ACLR over the limit                             T up by ``T_STEP_MAX``, G down by ``G_STEP``
ACLR within its margin, M above ``M_TARGET``    none
M above ``M_TARGET``                            T down by min((M - ``M_TARGET``) << 6, ``T_STEP_MAX``),
                                                G up by ``G_STEP``
M below ``M_TARGET``                            T up by min((``M_TARGET`` - M) << 6, ``T_STEP_MAX``)
=============================================== =====================================================

A step clamps T to [``T_MIN``, ``T_MAX``] and G to [``G_MIN``, ``G_MAX``] only at the bound that it moves towards,
so a value that the host wrote outside the bounds moves towards them. G under ``G_MIN`` stepped up by ``G_STEP``,
for example, can stay under ``G_MIN``. The input power jumped when the previous subframe's power was non-zero and
the new one differs from it by more than the previous power shifted right by ``JUMP_SHIFT``. The default of 2 is a
change of about 1 dB. The first subframe after one without input power therefore has no jump test and decides by
the other rows. The ACLR test needs a stored measurement of both channels since the reset. While
``CTRL.meter_enable`` is low at a decision no ACLR row applies (over the limit, within the margin, not measured
since the last step), because nothing renews the stored powers then and they may be long out of date.

The margin below the ACLR limit is ``ACLR_LIMIT >> ACLR_MARGIN``, about 1.2 dB with the default of 2. The ACLR
is within its margin when the larger channel is above ``ACLR_LIMIT`` - (``ACLR_LIMIT`` >> ``ACLR_MARGIN``), and
over the limit when it is above ``ACLR_LIMIT``. Without the margin the loop cycles when the adjacent channel
binds. Take a lower channel 2 dB over the limit, a threshold step worth 0.7 dB and a gain step worth 0.14 dB.
Three ACLR steps bring it 0.5 dB under the limit, the next decision sees the CCDF above its target and steps
back, and the channel is over again two subframes later. With the margin the loop stops stepping down while the
larger channel is within 1.2 dB of the limit.

The margin alone is not enough, because each channel is measured only every other subframe while the loop decides
at every strobe. Each measurement would then drive two steps of up to 1.7 dB together, wider than the margin, and a
channel 1 dB over with the CCDF far above its target cycles with the channel 0.16 dB over in one subframe of four.
A step that answers to the ACLR (up on the limit, or down on the CCDF) is therefore taken only when the larger
channel has been measured since the last step, or while ``CTRL.meter_enable`` is low. The measurement that the next
strobe stores counts as new, although the step came 282 cycles into its subframe. The loop then steps at most every
other subframe while the ACLR binds, and settles. The reference model's ``AdjacentChannelTest`` runs both cases and
fails on each without this rule. The first strobe after a reset takes no step, because that subframe was only
partly counted.

Each decision writes one 64-bit record into the log SRAM ``u_log``, at the subframe number modulo 64. The
record format is in the interface specification.

Loop controller in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clip count is the loop's third input. A count over ``CLIP_LIMIT`` means that cancellation leaves too much
signal above the clipping threshold, so the loop lowers T by its own step ``CLIP_STEP`` and raises G by
``G_STEP``. The count is latched at the strobe, so it is always of the subframe just ended. With
``CTRL.clip_enable`` set, the decision is:

=============================================== =====================================================
Condition (first that holds)                    Step
=============================================== =====================================================
first accepted strobe after reset, or loop off  none, logged as skipped
input power jumped, or ``P_IN`` zero            none (hold)
ACLR over the limit, and the count over the     none, clip code HELD
limit or T at or above its ceiling
both channels measured and                      none, when the ACLR is over its limit or a step down
``CTRL.meter_enable`` high, the larger not      is wanted
measured since the last step
ACLR over the limit                             T up by ``T_STEP_MAX``, G down by ``G_STEP``
ACLR within its margin, step down wanted        none, clip code HELD if the count is over the limit
count over the limit, peaks dropped             none, clip code HELD
count over the limit                            T down by ``CLIP_STEP``, G up by ``G_STEP``, clip code
                                                COUNT
CCDF target unreachable                         none, clip code UNREACHABLE
M above ``M_TARGET``                            T down by min((M - ``M_TARGET``) << 6, ``T_STEP_MAX``),
                                                G up by ``G_STEP``
M below ``M_TARGET``, count over half the limit none
M below ``M_TARGET``                            T up by min((``M_TARGET`` - M) << 6, ``T_STEP_MAX``)
=============================================== =====================================================

A step down is wanted when the count is over the limit, or M is above the target while the target is reachable.
A step up never takes T above ``CLIP_T``: T is clamped at its ceiling, the smaller of ``T_MAX`` and ``CLIP_T``,
the same way as the base clamps it at ``T_MAX``. If T already stands above the ceiling, for example after the host
lowered ``CLIP_T``, a step up sets it to the ceiling. A step down still stops at ``T_MIN``, so hosts keep
``T_MIN`` under ``CLIP_T``. The ceiling and the unreachable test use the ``CLIP_T`` register as it stands at the
decision. With ``CTRL.clip_enable`` low every new condition is false, no step is clamped at ``CLIP_T``, and the
decision is the base's.

Behind a clipper the adjacent-channel power can come from the clipper's own regrowth. Raising T then makes it
worse, because less cancellation leaves more to clip. The review of the plan found the runaway: with ``CLIP_T`` =
18000 and the lower channel over its limit from regrowth, every fresh ACLR step raised T by 256 and lowered G by
32. T passed ``CLIP_T`` after seven steps and reached 32767 with G at zero after 64, while the count, far over its
limit, was outranked. When both are over, the loop therefore takes no step and reports it, and the host has to
lower the clipping or raise a limit. The count alone does not guard this case, because its limit may be left at
65535. So an ACLR over its limit with T already at ``CLIP_T`` holds too, rather than lowering G step by step to
``G_MIN``. The ACLR rules otherwise keep their priority and their freshness rule. As in the base, no ACLR row
applies while ``CTRL.meter_enable`` is low at a decision, the HELD row on an ACLR over the limit included.

A count step cannot help while the generators are all busy. With more peaks than generators, a lower T qualifies
more peaks, more of them are dropped, and the dropped ones are clipped, so the count rises as T falls and the loop
would run T down to ``T_MIN`` and G up to ``G_MAX``. A subframe with dropped peaks therefore takes no count step
and reports HELD. A count step held back by the ACLR margin is reported the same way, so that the host sees why
the count stays over its limit.

The count wins over the CCDF where they disagree. A count over its limit with M below the target steps T down,
although the CCDF asks for T up. The CCDF may raise T again only once the count is at most half its limit. Between
half the limit and the limit neither input moves T, so the loop settles there instead of stepping down on the
count and up on the CCDF at alternate subframes. The reference model's ``CountAgainstCcdfTest`` runs the case
with and without this band. Like the CCDF row that lowers T, a count step raises G, and only an ACLR step lowers
it, so G can creep up to ``G_MAX`` while the count hovers at its limit. ``G_MAX`` is the bound the host sets for it.

The histogram counts the clipped output, so no output lands much above the bin of ``CLIP_T``. With ``CLIP_T``
below the magnitude of the target bin, M can never reach ``M_TARGET``, the CCDF row would raise T at every
decision that the count does not win, and G would climb to ``G_MAX``. The target counts as unreachable when
``CLIP_T`` >> 7 < ``M_TARGET``, that is when the threshold itself lies under the target bin. The estimate reads at
most 0.8% high (C sqrt(65)/8 at lo/hi = 4/7, plus a unit for its truncations), so a few outputs near 30 degrees can
still land in the bin just above ``CLIP_T``. They are too few to set the CCDF, and the rule errs on the side that
cannot run away: it holds where the target is just reachable rather than step where it is not. While the target
is unreachable the CCDF rows take no step, and the decision says so. The register is not refused, because the host
may set the two in either order. A count over its limit still steps.

The clip code of each decision (none, COUNT, HELD or UNREACHABLE) goes into the log record and into
``STATUS.clip_hold`` and ``STATUS.target_unreachable``. To make room in the record, the subframe number keeps only
its low six bits, which are the record's own address, and the freed bits hold the subframe's count saturated at
255 and the clip code.

Loop controller in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 of the final revision changes the gain in two rows of the final's table. In the final, the count
step and the CCDF row that lowers T both raise G by ``G_STEP``, and only an ACLR step lowers it. G therefore
drifts up, and the pulses over-cancel, which costs EVM. Lowering G on the CCDF step up alone does not stop the
drift, because a count step moves T by ``CLIP_STEP`` (64 at reset), less than a CCDF step up (64 to 256), so T
climbs back in fewer steps than it took to come down. Release 1.2 therefore also stops the count step's gain at
unity (2048 in Q1.11):

=============================================== =====================================================
Row of the final's table                        Gain in release 1.2
=============================================== =====================================================
count over the limit (code COUNT)               up by ``G_STEP`` up to ``G_MAX`` while G is at or
                                                below 2048, else kept
M below ``M_TARGET`` (CCDF step up)             down by ``G_STEP`` while G is above 2048, but kept
                                                where G - ``G_STEP`` would fall under 2048 or under
                                                ``G_MIN``
=============================================== =====================================================

Every other row is the final's, with its holds, its HELD and UNREACHABLE codes and all its T steps. An ACLR
step still lowers G by ``G_STEP`` down to ``G_MIN``, and the CCDF step down still raises it up to ``G_MAX``,
above unity as well. The dead band and an unreachable target take no step and leave G as it is. With
``CTRL.clip_enable`` low the decision is the base's, except that the CCDF step up returns G towards unity. With
T = 20000, G = 2080 and M = 150, for example, the base steps to T = 20256 and keeps G at 2080, and release 1.2
steps to 20256 and 2048.

The step up keeps G rather than clamp it, so it can never raise G or take it far under unity. Clamped at
``G_MIN`` alone, it would raise G = 2080 to 2400 with ``G_MIN`` = 2400, and lower G = 2100 to 1588 with
``G_STEP`` = 512. Release 1.2 keeps G in both cases, so G may rest up to one ``G_STEP`` above unity or above
``G_MIN``.

The final's case of the count against the CCDF shows the difference (count = 4 (T - 20000), M = 150,
``CLIP_LIMIT`` = 1000). Twelve count steps take T from 21000 to 20232, where the dead band holds. The final
ends with G at 2432 and release 1.2 at 2080. With a lighter subframe (count 128) between runs of heavy ones,
each lighter subframe steps T up by 256 and four count steps bring it back. G then reaches 4095 after 13 such
subframes in the final, and after 18 where only the step up lowers G. In release 1.2 it stays at 2048 or 2080.
The reference model's ``RatchetTest`` runs these cases.

Release 1.2 adds no register, pin, ring address or log field. Its ``ID`` reads 0x43465203, so that a host can
tell it from the final's releases 1.0 and 1.1, which read 0x43465202.

Memories
--------

==================== ==================================== ==================================================
Instance             Macro                                Use
==================== ==================================== ==================================================
``u_gen[k].u_pulse`` ``RM_IHPSG13_1P_64x64_c2_bm_bist``   pulse table of generator k, two taps per word,
                                                          words 0 to 31 bank 0 and 32 to 63 bank 1
``u_delay``          ``RM_IHPSG13_2P_256x32_c2_bm_bist``  delay line, port A writes, port B reads
``u_hist0``,         ``RM_IHPSG13_2P_256x32_c2_bm_bist``  histogram banks, port A reads, port B writes
``u_hist1``
``u_log``            ``RM_IHPSG13_1P_64x64_c2_bm_bist``   one record per subframe, 64 subframes
==================== ==================================== ==================================================

A pulse word holds tap 2j in bits 31:0 and tap 2j+1 in bits 63:32. Each tap is {4'b0, p_Q, 4'b0, p_I}. The
macros' ``A_DLY`` and ``B_DLY`` are tied to 1, and their BIST inputs are tied off inside the wrappers
``sram_1p_64x64`` and ``sram_2p_256x32``. The macro's access time at the slow corner is about 5.3 ns of the
7.5 ns period, so every read is captured by a register at the macro's pins with no logic in between.

Register ring
-------------

The register file, the pulse tables and the log live in the ``clk`` domain. ``ring_node`` runs on ``ring_clk``
and sees the ring as a stream of 16-bit words. A frame is four words, marked by ``ring_in_sof`` on the first:
header, address, data high, data low. The header holds the operation, a done bit, a status and a hop count.

A node whose incoming hop count is zero executes the frame and marks it done. Every other node decrements the
hop count of a frame that is not done, and forwards done frames unchanged. A write is therefore executed by
exactly one instance of the block on the ring, and a read returns that instance's data.

The node forwards every word with the same fixed latency of 12 ring cycles. It hands a frame to
``ring_bridge`` after the fourth word, reads and writes alike, and the bridge's round trip is bounded below
that latency less four, so the status is known before the header leaves and the read data before the data
words leave. A frame for this node that finds the bridge still busy leaves with the status BUSY and is not
executed. The host therefore leaves at least 12 ring cycles between two frames for the same node.

``ring_bridge`` carries one request at a time with a toggle handshake through two-stage synchronizers and
holds the address and data stable while the request is outstanding.

Clocks, resets and crossings
----------------------------

============ ============ ================================ =================
Clock        Port         Functional                       Scan shift
============ ============ ================================ =================
``clk``      ``clk``      7.5 ns (133 MHz)                 40 ns
``ring_clk`` ``ring_clk`` 40 ns, asynchronous to ``clk``   40 ns
============ ============ ================================ =================

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``. Each
reset is sampled by its own clock through two stages, in assertion as well as release, and a third stage
drives the domain's registers. The second stage blocks SRAM enables and the bridge's payload loads one cycle
before the registers that feed them are cleared. An asynchronous assertion would clear address and data
registers at slightly different times while a write or a bridge load was under way, and zero-delay simulation
and setup and hold timing would both miss it. With ``test_mode`` high the stages are bypassed and the tester
controls the resets directly.

A reset of one domain alone leaves the other running.

* Core reset: ``m_axis_tvalid`` and ``obs_out_valid`` are low, input samples are dropped, and every register
  returns to its reset value. The ring node answers each access to this instance with the status REFUSED.
* Ring reset: the core keeps its registers and its processing. ``ring_out_valid`` is low, and words arriving
  before the first ``ring_in_sof`` after the reset are dropped.

The bridge's handshake registers and payload are reset only when both domains are in reset. The ring half sees
the core's reset through a synchronizer whose stages the core reset clears at once, so it cannot miss a short
core reset, and holds it for two ring cycles after the core reset ends. The ring half is reset when that and its
own reset are both asserted, and the core half follows the ring half's reset through a synchronizer of its own
rather than deciding alone, so the two halves are always reset together. A domain in reset still completes a
handshake, and a request that reaches the core while the core is in reset completes with
REFUSED, which travels back with the acknowledge. No transfer is lost, repeated or executed with a changing
payload.

In the first cycle after the core reset ends, an accepted input sample is x[0]. A register access near the end
of a core reset is refused or executed by the edge at which it lands (see the interface specification, Resets).
The histogram starts counting after its 256-cycle clear pass. In the first ring cycle after the ring reset ends,
a word with ``ring_in_sof`` starts a frame.

Every crossing between the two clocks goes through ``sync_2ff`` or is a payload held stable by the handshake.
Each crossing has a bounded ``set_max_delay`` in the constraints.

Landing of a ring write
~~~~~~~~~~~~~~~~~~~~~~~

A ring write takes effect in a ``clk`` cycle that is set by the edges of both clocks. The node hands a frame to
``ring_bridge`` at the rising ``ring_clk`` edge after the one that samples the frame's fourth word, and the
request toggles there. The first rising ``clk`` edge after that ``ring_clk`` edge takes the toggle into the
first stage of its synchronizer, and the write is executed in the ``clk`` cycle that begins four ``clk`` cycles
later, with the fifth rising ``clk`` edge after the request's ``ring_clk`` edge. The register is loaded at that
fifth edge, so it holds the new value in the cycle that the edge begins. A request whose ``ring_clk`` edge falls
within the setup and hold window of a rising ``clk`` edge may be taken by that edge or the next one, so the
write may land one cycle later than this rule gives. Release 1.2 has these latencies, and release 3.0 keeps them
in cycles of each clock.

The time from the request to its landing therefore lies between four and five ``clk`` cycles, and where it falls
depends on the phase of ``ring_clk`` against ``clk``. At 7.5 ns and 40 ns the two clocks meet at the same three
phases in turn. At 6.666 ns the phase drifts by 4 ps per ``ring_clk`` cycle and passes through every value in
about 1,667 ``ring_clk`` cycles. No frequency tolerance is given for the clocks, and any offset from the nominal
periods makes the phase drift at 7.5 ns as well.

A testbench counts the landing from a point of its own. Ours sends a write while its sample stream waits, gives
its token at the falling ``ring_clk`` edge after the fourth word, and restarts the stream with sample 0 at the
first falling ``clk`` edge after the token. The write then lands in the sample-enable cycle of sample 6 when the
request's ``ring_clk`` edge comes before the rising ``clk`` edge that accepts sample 2, and of sample 7 when it
comes at or after that edge.

=============== ============================================================== ================
Clocks          Request's ``ring_clk`` edge against the rising ``clk`` edges    Landing sample
=============== ============================================================== ================
7.5 ns, 40 ns   0.85, 3.35 or 5.85 ns before one, in turn, at the testbench's   6
                phase
7.5 ns, 40 ns   any phase, or with the periods off their nominal values         6 or 7
6.666 ns, 40 ns any phase, drifting by 4 ps per ``ring_clk`` cycle              6 or 7, in spans
                                                                                of about 833
                                                                                ``ring_clk``
                                                                                cycles each
=============== ============================================================== ================

At the testbench's phase and 7.5 ns the nearest edges are 0.85 ns apart, more than the clock uncertainty of
0.25 ns, so every write lands with sample 6 there. A case that places a write next to a strobe or a peak must
accept every landing that its clocks allow and fail on any other. At 6.666 ns a commit can therefore meet the
strobe that it was meant to precede, and it then stays pending until the next accepted strobe (see the interface
specification, Requests that meet).

Test
----

The block is full scan. Every register is a scan flop, in eight chains stitched by location after the first
global placement. Chains 0 to 6 hold the ``clk`` registers and are balanced within 10%. Chain 7 holds the
``ring_clk`` registers. No chain mixes clocks, so no lockup latches are needed, and no chain ends on a
synchronizer's first stage. Clock gates (``clock_gate`` on ``sg13g2_slgcp_1``) pass the clock while
``scan_en`` is high. The SRAMs are not in the chains. The scan ports stand in the RTL, with ``scan_out`` tied low
until the chains are stitched.

Floorplan
---------

The SRAMs are long strips with every pin on one long edge: the single-port macro is 784.5 x 64.4 um and the
two-port macro 702.8 x 137.0 um. They form one column against the west edge, in back-to-back pairs whose pin
edges face each other across a channel, so that three channels carry all their pins.

.. code-block:: text

    north:  ring pins, clocks, resets              obs_in
    +----+--------------------------------+----+-------------------------------+
    |    | ring node, bridge, registers,  |    |                               |
    |    | loop controller                | o  |  ACLR meter                   |
    |    | [u_hist1 2P, R0, pins down   ] | b  |                               |
    |    |  channel 3                     | s  |  histogram read-modify-write  |
    |  s | [u_hist0 2P, MX, pins up     ] |    |                               |
    |  t | [u_log   1P, R0, pins down   ] | c  |  cancel_sum, clipper slot     E
    |  r |  channel 2                     | h  |  output register              |
    |  i | [u_pulse1 1P, MX, pins up    ] | a  |                               |
    |  p | [u_pulse0 1P, R0, pins down  ] | n  |  generator multipliers        |
    W    |  channel 1: input register     | n  |  peak detector, allocator     |
    |    | [u_delay 2P, MX, pins up     ] | e  |                               |
    +----+--------------------------------+-l--+-------------------------------+
    south:                         obs_out, scan ports

Every net of a channel's two macros leaves it at its east mouth, so each channel is 80 um wide. The middle of
each channel is blocked to placement. Without that blockage the placer filled channels 2 and 3 with
peak-detector logic, and one net detoured 1.5 mm round the column. A 15 um strip along each pin edge is left to
the cells that later steps put beside the SRAM pins (ties, pin buffers, hold and slew repairs). Global placement
counts wire length straight through the macros, so left open it packed these strips, and the bay east of
``u_hist0`` and ``u_hist1`` above ``u_log``, with logic of other channels, whose nets then crowded the channels'
east mouths (run 018). The strips and the bay therefore carry soft blockages, which global placement keeps
clear and the later steps may use. For the same reason the placer put the histogram's registers in the band's
bottom rows above ``u_hist1``, and their nets to the two banks went round its east end. They are held in a
region just east of channel 3's mouth, which both banks face. Over the strips only Metal5 is open, and it
runs east-west, so no north-south signal can cross them. The observation bus therefore crosses the block just
east of the column, and a 40 um strip between the west edge and the column is the only other way past it. At
10 um that strip overflowed with the nets between channel 3 and the band above the column.

The column stacks, from the south edge up, ``u_delay`` (136.97 um), channel 1 (82.27 um), ``u_pulse0`` and
``u_pulse1`` back to back (64.36 + 7.46 + 64.36 um), channel 2 (83.06 um), ``u_log`` and ``u_hist0`` back to
back (64.36 + 7.46 + 136.97 um), channel 3 (82.27 um) and ``u_hist1`` (136.97 um), 866.51 um in all. Each
channel is 80 um or more, rounded up to whole rows of 3.78 um. The band above the column, 282.61 um high,
holds the ring node, the bridge, the register file and the loop controller beside the histogram banks that
they read.

The outline was derived from the routed base revision with the RTL of the freeze. Its standard cells,
without fill, cover 540,214 um2, and the six macros 440,271 um2. At 50% utilization (standard-cell area over
the core area less the macro area) the core needs 1,080,428 + 440,271 = 1,520,699 um2. The column and the band
fix the core height at 1149.12 um (304 rows), which gives a core width of 1323 um, rounded up to 1330 um
(1329.6 um in whole sites). With the west strip of 40.32 um, an east margin of 10.08 um and margins of
11.34 um (three rows) north and south, the die is 1380.0 x 1171.8 um, an aspect ratio of 1.18. The routed base
revision lands at 49.7%, and the final revision, with about 8% more cells, near 53.6%. The halos, the channel
middles and the gaps between back-to-back macros, about 131,000 um2 together, are closed to placement, so the
placer sees about 56% in the area open to it, and the final revision about 61%.

The outline, the pins and the macro placement are frozen with the RTL.

Clock tree
----------

The SRAMs' input hold times are large and their setup times negative: data and mask hold up to 1.2 ns and
address hold up to 1.4 ns at the slow corner, about 0.5 ns at the fast one. The SRAM clock pins are therefore
fed from a branch near the clock root, about 0.8 ns ahead of the register tree at the slow corner. This covers
most of the hold without hundreds of delay cells in the channels, and gives the same time to the read capture.
The histogram's one-cycle increment path and every SRAM input path lose that time, and the register-to-SRAM
paths have it to spare.

The SRAM clock pins hang on a tree of their own, driven from a buffer at the clock port. On the routed base
revision at the slow corner they are clocked 0.87 ns ahead of the mean of the ``clk`` registers, whose clock
arrivals spread over 0.15 ns (run 017). The ``ring_clk`` tree is delayed to the ``clk`` tree's insertion delay, about
1.4 ns, because scan shift runs both clocks together and times the bridge's registers across them.

Power grid
----------

The grid uses Metal1 followpins, Metal5 stripes across the SRAM strips to reach their Metal4 supply pins, and
TopMetal1 stripes over the whole core. The block's supply pins are the TopMetal1 stripes. Static IR drop is
computed with feed points where the chip's TopMetal2 straps cross those stripes, at the pitch that the
integration notes state, and must stay within 3% on each rail. The requirement allows signals on Metal1 to
Metal5, and the flow keeps Metal1 for the rails and the cells' pins, routing signals on Metal2 to Metal5.

The rails join the TopMetal1 stripes through stacked vias of two cuts. With as many cuts as fit under the 4 um
stripe, the stacks' landing pads on Metal2 to Metal5 were as wide as the stripe at every row, and global
routing found 7 of about 22 vertical tracks free in each gcell under a stripe, an eighth of the core's
vertical capacity. Two cuts leave 18 and keep a spare cut in each via. The static drop rose from about 1.0 mV
to 1.9 mV, 0.16% of the supply (run 018).

Reset distribution
------------------

Each reset leaves its synchronizer through the test-mode mux and reaches its registers, and the clock gates'
enables, through a tree. In the base revision that tree is what placement's repair left: the core reset
passes up to eleven cells in series, the last ones ``sg13g2_buf_1`` with fanouts of six to eight. It meets
recovery with 3.3 ns to spare, so the base keeps it. From release 1.1 on, the final revision builds both trees
in a stage of its own after placement. The repair buffers behind each mux come out, and the loads are split in
halves by place until no group holds more than eight, the Liberty fanout limit. A ``sg13g2_buf_4`` drives each
group, stronger buffers drive the levels above (``buf_8``, then ``buf_16``), and the top buffer sits beside the
mux. Loads that take the reset inverted, mostly clock-gate enables, hang on a branch of their own under a
``sg13g2_inv_4``. The trees are kept out of later repairs. The core tree has 232 buffers in four levels for its
1,601 loads, and three buffers and an inverter for the 17 inverted ones. On the routed layout it reaches its
loads 0.75 to 1.33 ns after the mux at the slow corner, with slews under 0.18 ns. The ring tree has 35 buffers in
three levels and reaches its loads 0.52 to 0.62 ns after the mux (run 027).

SRAM input drivers
------------------

Every SRAM input path loses the 0.8 ns by which the SRAM clock leads, and its nets run along the 700 um
strips. After the clock tree, timing repair sizes cells for slack and area together. Where a path meets its
estimate it leaves one-drive cells on these long wires: in the base, two ``sg13g2_inv_1`` drive 83 and 109 fF
on the worst path, ``u_histogram.inc_bank`` to ``u_hist0`` ``B_DIN[13]``. From release 1.1 on, the final revision
checks each path into an SRAM input with less than 2.5 ns of slack after the clock tree. A driver on it whose
output slew is over 0.3 ns at the slow corner, about half the SRAM pins' limit, takes the next stronger cell of
its kind, or a ``sg13g2_buf_4`` behind it where there is none. Faster paths would only take hold margin from
the SRAM inputs, so the others are left alone.

Spare cells and changes in the metal layers
-------------------------------------------

The final revision waits for the customer's EVM approval, and its loop rules are the part most likely to
change. Its base layers (wells, diffusion, poly and contacts, which every cell's master, place and orientation
fix, fill included) are therefore frozen at release 1.1, and a later change of the final is made in the metal
layers alone, on spare cells placed for it.

A spare cluster holds the gates that the netlist uses most and that a change needs, and two flip-flops:

=================================== ======= ======================================================
Cell                                Count   Inputs held
=================================== ======= ======================================================
``sg13g2_nand2_1``                  3       low
``sg13g2_nor2_1``                   3       low
``sg13g2_inv_1``                    2       low
``sg13g2_a21oi_1``                  2       ``A2`` high, others low
``sg13g2_o21ai_1``                  2       ``B1`` high, others low
``sg13g2_a22oi_1``                  1       ``A2`` and ``B2`` high, others low
``sg13g2_xnor2_1``                  1       low
``sg13g2_mux2_1``                   1       low
``sg13g2_buf_4``                    1       low
``sg13g2_dfrbpq_1``                 2       low (``D``, ``CLK`` and ``RESET_B``)
``sg13g2_tiehi``, ``sg13g2_tielo``  1, 5    at most eight inputs each
=================================== ======= ======================================================

With ``A2`` high an AOI21 is a NOR of ``A1`` and ``B1``, and with ``B1`` low a NAND of ``A1`` and ``A2``, so
each of the AOI and OAI cells also serves as a NAND or a NOR, and a change that needs the other level moves an
input to the cluster's other tie. Outputs are left open. The gates and ties are kept out of every repair. The
flip-flops are plain reset flops, which the scan stitcher skips, and with their clock tied low the tree builder
has nothing to do with them. A cluster takes 290 um2. Twenty-two clusters, 6,400 um2 or 1.1% of the final's
cell area, sit on a 220 um grid over the standard-cell area (15 clusters) and three, two and two more on a
circle of 60 um round the registers of the loop controller, the ring node and the clipper, which a change of
the loop rules most likely touches. None lies in a channel, in front of a channel's mouth (50 um deep) or in
the bay above ``u_log``. They are placed right after global placement, before the reset trees, the scan chains
and the clock tree, and legalized with the cells around them. Spares are not counted in the synthesis cell
count, and the utilization is given with and without them.

The released base layers of release 1.1 are recorded in ``eco/final/release_1.1_base_layers.txt``: every
instance with its master, place and orientation, fill included, as one SHA-256 digest with one per row. A
rebuild of release 1.1 must give the same digest before release 1.2 is made from it, because release 1.2 is
judged against the masks that were released, not against a rebuild.

Release 1.2 is made on release 1.1's routed database. The loop's decision pipeline registers every signal that
the gain rows need, so the change is built on register outputs and on a few nets found by the function they
carry, in ``eco/final_gain/patch.py``. In the gain cones alone, the ACLR decision that selects the step down is
replaced by the threshold's raise decision (an ACLR step or a CCDF step up), and the step taken by a copy that
is low where a new row keeps G: a count step with G above unity, or a CCDF step up that would end under unity
or ``G_MIN``. The ``ID`` register's select sets the low bit of a register read. The patch is 22 spare gates and
17 moved pins. It is checked by random simulation against the synthesized RTL of release 1.2 on every
register, clock-gate enable and SRAM input before it is written. The layout stage takes for each gate the free
spare of its kind nearest the cells it connects, moves the spares' inputs off their ties, routes the nets
whose pins changed again, and writes the netlist, DEF and GDS. No cell is added, removed, moved or resized, and
the fill stays as it is.

Release 2.0: power recovery
---------------------------

Release 2.0 is an all-layer release of the final revision with release 1.2's function, registers and ``ID``
(0x43465203). It must draw at most 28.3 mW on the workload run, 10% under release 1.2's 31.52 mW, with every
other target unchanged. The function is what release 1.2's bench checks, unchanged, in every cycle of every
output, valid or not, so no saving may change ``m_axis_tdata``, ``obs_out_data`` or the ring while their valid is
low. The RTL is release 1.2's copy with ``eco/final_power/rtl.patch``, and the layout is built anew from the
base's floorplan with the spares, reset trees and SRAM drivers of release 1.1.

Run 032 splits release 1.2's power. SRAM accesses take 8.8 mW and are all used ones, so they stay. Register clock
pins take about 7.8 mW and the clock tree 4.6 mW, and 776 registers run on the free clock, each drawing about
5.8 uW whether its data moves or not. In the workload, samples enter in half the cycles, the clipper is off, a
qualified peak comes about once in 750 samples and the meter reads its energy once in 16 samples, yet the
histogram's registers, the clipper's squares and products, the detector's excess products and the meter's dump
squarer work in every cycle. Release 2.0 stops this in two ways. Register groups that hold for most cycles go
behind clock gates, and operand registers load only when their result will be used, so the logic behind them
holds still. Both are clock gates in front of registers, never gates on the data path.

Clock gates
~~~~~~~~~~~

Every new gate is the ``clock_gate`` wrapper on ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so that
shift clocks every register. A gate's enable is the OR of every condition under which any register of its group
loads, from every writer that this specification names, and not only the traffic of the workload. Each gated
register keeps its own load condition, so with the gate open it loads exactly as in release 1.2. A gate whose
registers have an asynchronous clear also opens while ``rst_n`` is low, because a simulator applies the clear
only on an edge. The enables are registers or small functions of registers, so they reach the gate early in the
cycle. Every register that makes an enable is cleared by the same reset as the registers it gates, the core
reset, except ``request``, which is the bridge's and is cleared with the bridge. The registers behind that gate
load only while ``request`` is high, and a core reset opens the gate by its ``!rst_n`` term.

.. list-table:: New clock gates of release 2.0
   :header-rows: 1
   :widths: 30 8 32 30

   * - Gate
     - Registers
     - Enable terms
     - Writer of the specification
   * - ``u_histogram.u_bank_gate``
     - 19
     - ``clear_busy``, ``swap``, ``sweep_read``, ``sweep_clear_valid``
     - clear pass after reset (set by the reset, open until the 256 bins are cleared), bank swap at the strobe, sweep read and sweep clear
   * - ``u_histogram.u_input_gate``
     - 33
     - ``se_y && !clear_busy``
     - an output sample counted
   * - ``u_histogram.u_abs_gate``
     - 33
     - ``in_valid``
     - a sample in the stage ahead
   * - ``u_histogram.u_hilo_gate``
     - 32
     - ``abs_valid``
     - a sample in the stage ahead
   * - ``u_histogram.u_bin_gate``
     - 9
     - ``hilo_valid``
     - a sample in the stage ahead
   * - ``u_histogram.u_capture_gate``
     - 11
     - ``rd_valid``
     - a sample in the stage ahead
   * - ``u_histogram.u_increment_gate``
     - 11
     - ``cap_valid``
     - a sample in the stage ahead
   * - ``u_histogram.u_read0_gate``, ``u_read1_gate``
     - 32 each
     - ``read_pending0``, ``read_pending1``
     - an update or sweep read of that bank in the cycle before
   * - ``u_histogram.u_write1_gate``
     - 32
     - ``cap_valid && cap_forward1``, ``match_inc``
     - a count forwarded to the next sample or to the one after
   * - ``u_histogram.u_write2_gate``
     - 32
     - ``cap_valid && cap_forward2``
     - a count forwarded to the sample two behind
   * - ``u_regs.u_access_gate``
     - 31
     - ``request``, ``register_phase``, ``pulse_pending``, ``refusing``, ``log_pending``, ``log_reading``, ``log_captured``, ``done``
     - a ring access (register, pulse table or log) from its request to the cycle after its done
   * - ``u_regs.u_log_word_gate``
     - 64
     - ``log_accessed``
     - a log write or a granted ring read of ``u_log`` in the cycle before
   * - ``u_loop.u_sequence_gate``
     - 35
     - ``strobe_q``, ``sweep_busy``, ``clear_busy``, ``commit``, ``strobe_missed_clear``, ``lower_stored``, ``upper_stored``
     - the strobe, then the multiply, sweep, decision and log write; the clear pass after reset; ring writes of the commit and missed-flag bits; a channel stored by the meter
   * - ``u_gen[k].u_generator.u_control_gate``
     - 23 each
     - ``start``, ``reading``, ``read_pending``, ``tap_active``, ``product_valid``, ``contrib_valid``, ``access_request``, ``access_pending``, ``access_done``
     - an allocation and the pulse it plays; a ring access of the pulse table from request to done
   * - ``u_allocator.u_subframe_gate``
     - 8
     - ``dropped_clear``, ``dropped``
     - the strobe's clear of the dropped-peak count; a dropped peak
   * - ``u_delay_line.u_address_gate``
     - 8
     - ``se``
     - a delay-line write
   * - ``u_warmup_gate``
     - 6
     - ``se && !output_open``
     - a sample during the warm-up after a reset
   * - ``u_clipper.u_flag_gate``
     - 5
     - ``se``
     - a sample (the clip flags, which now have a reset)
   * - ``u_clipper.u_compare_gate``
     - 109
     - ``se && clip_active``
     - a sample that may be clipped (clipper on and ``CLIP_T`` squared below 2^31)
   * - ``u_clipper.u_normalize_gate``
     - 32
     - ``se && enable1``
     - that sample one stage on
   * - ``u_clipper.u_table_gate``
     - 22
     - ``se && over2``
     - a sample over the threshold
   * - ``u_clipper.u_scale_gate``
     - 12
     - ``se && over3``
     - a sample over the threshold, one stage on
   * - ``u_meter.u_mixer_gate``
     - 109
     - ``meter_active && (sample_valid || product_valid)``
     - a measured sample in the mixer or the shift stage
   * - ``u_meter.u_dump_gate``
     - 34
     - ``meter_active && (dump || dump_ready)``
     - the last sample of an integration block
   * - ``u_meter.u_square_gate``
     - 66
     - ``meter_active && (dump_ready || square_valid)``
     - the energy of that block
   * - ``u_meter.u_strobe_gate``
     - 14
     - ``strobe``, ``strobe_delay`` not zero
     - an accepted strobe, for the seven cycles it travels
   * - ``u_peak_detector.u_candidate_gate``
     - 77
     - ``se && enable4 && above4 && rising4``
     - a sample that can still pass the local maximum test
   * - ``u_peak_detector.u_ratio_gate``
     - 57
     - ``se && peak5``
     - a qualified peak
   * - ``u_peak_detector.u_scale_gate``
     - 45
     - ``se && peak6``
     - a qualified peak, one stage on
   * - ``u_peak_detector.u_excess_gate``
     - 32
     - ``se && peak7``
     - a qualified peak's excess, for the allocator

The meter's sample and table registers move onto its existing phase gate. ``meter_active`` is the enable of
the meter's own clock (``CTRL.meter_enable``, the accepted strobe or a strobe still in the meter), so a group
stops and resumes with the meter as before.

Three review cases shaped the enables. A log read between strobes must find the log read register open, so its
gate opens after a granted ring read as well as after a log write. After a core reset the loop's bank clear must
run although no strobe has come, so the histogram's ``clear_busy``, which the reset sets, holds the histogram's
and the loop's gates open until the clear pass is done. ``CLIP_COUNT``, the status flags, the peak counts and
the input power are not copied into the register file. They are read through the read multiplexer in the cycle
that loads the response, so a read after a strobe with no frame in flight returns the new value whatever the
gates do.

Registers that stay on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node's input stage, both synchronizers of the ring bridge and the bridge's handshake toggles, payload
and response stay on clocks without gates. A frame's header is the first sign of a frame, and a gate opened
from a register would open a cycle late and lose it. The bridge must finish a handshake while one domain is in
reset, and a gate whose enable register the core reset clears would leave a write in flight unacknowledged, so
that the core executes it after the reset instead of refusing it. They run at 25 MHz or hold little, so this
costs about 0.6 mW. The observation bus pipeline, whose outputs count in every cycle, the output register and
the histogram's valid bits stay as they are. 273 registers stay on the free core clock.

Two gates were left out because their enables do not come from registers: one on the input register, opened by
the port ``s_axis_tvalid`` (about 0.09 mW), and one on the detector's stage 4, opened by the threshold and
neighbour compares (about 0.4 mW).

SRAM enables
~~~~~~~~~~~~

Every SRAM enable stays as in release 1.2, because each is already set only for an access whose data is used.
A pulse SRAM is enabled for a pulse read or a granted ring access of its table, ``u_log`` for a log write or a
granted ring read, a histogram bank for an update read (dropped when the count is forwarded), an update write,
a sweep read, a sweep clear or the clear pass, and the delay line for the write and the read of each sample.
The bench's power-intent check fails when an SRAM is enabled in a cycle with none of these requesters, or a
gate is open with none of its enable terms true.

Layout of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is laid out anew from the base's floorplan, with the SRAMs in the base's places, the spares, reset
trees and SRAM drivers of release 1.1 and the scan chains stitched by place. Its own stages add the following,
each judged on layouts of release 1.2's RTL first (run 033).

* Busy nets weigh more in global placement. A net's switching power goes with its toggles times its length,
  so a net of 0.2 toggles a cycle or more, from release 1.2's workload activity, weighs 1 + 2 x its toggles.
  A gain of 4 packed the 2.0 datapath so tightly that global routing ended one track over.
* Each clock gate moves to the centre of its registers before the tree is built, and a gate whose registers
  spread beyond 300 um (about four buffer distances) is copied, one copy with the same enable and test enable
  for each cluster of at least 16 registers. A copy's clock pin switches in every cycle, so a copy pays only
  where it saves a trunk of more than one stage. Release 2.0 has 14 copies.
* The register trees are built of inverters with a ``sg13g2_buf_16`` root. An inverter passes an edge for
  about a third of a buffer's internal energy, and buffer trees drew about 0.7 mW more.
* No buffer stands ahead of a gate that the gate could drive. The tree builder pads short gated branches with
  cells on the free part of the tree, and a stage moves them behind the gate.
* Input port buffers on busy nets take the size at which they and their loads draw least, within the setup
  margin.
* After the ECO stage, cells on paths with spare slack are made smaller while every path keeps 0.40 ns of setup
  at the slow corner in the flow's own extraction, which has read 0.08 to 0.13 ns more than the sign-off. The
  release asks for 0.25 ns after the ECO stage, at the sign-off.

On release 1.2's RTL these measures together took a fresh layout from 32.05 to 31.00 mW, most of it from the
inverter trees, and release 1.2 itself draws 31.52 mW. The rest of the saving is the RTL's.

Expected saving
~~~~~~~~~~~~~~~

=========================================================== =========================
Change                                                      Expected on the workload
=========================================================== =========================
Histogram gates (276 registers)                             1.0 mW
Register file gates (95)                                    0.5 mW
Loop controller gate (35)                                   0.18 mW
Generators' control gates (46)                              0.24 mW
Dropped-peak count, delay-line address, warm-up (22)        0.09 mW
Clipper operands held while it cannot clip                  1.0 to 1.3 mW
Meter mixer, dump and energy held, strobe delays gated      0.9 mW
Detector stages held between candidate peaks                1.6 to 2.0 mW
Total, RTL, before the clock tree behind the gates          5.5 to 6.2 mW
=========================================================== =========================

These are estimates from a workload simulation of each step: the cycles in which a gate is closed times
5.5 uW a register, and the logic scaled by the toggles of the registers that feed it (run 032). The sign-off's
power of the routed layout is the figure that counts.

Release 2.1: port buffers at their pins
---------------------------------------

Release 2.1 is release 2.0's RTL laid out again with every port's buffer at its pin. The chip team budgets
each port with the block's input load or output driver at the pin, so a port buffer that a later stage pulls
into the core is a layout fault even where timing still closes. In release 2.0 the clock tree stage's timing
repair moved the buffer of ``scan_in[7]`` 832 um and that of ``scan_in[0]`` 510 um into the core, and the repairs
of the reset tree, stitching and clock tree stages put their own cells on the nets of ``rst_n``, ``scan_en`` and
``test_mode`` (run 037). Function, registers, ``ID``, configuration and limits are release 2.0's.

A stage after the stitching takes each port's buffer (the one buffer on an input's net, or the one that drives
an output's net) to the free site nearest its pin, shallowest rows first, adds a buffer at the pin where a net
has none, and fixes it. The buffer and the net between it and the port are then kept out of every later repair,
so the clock tree, ECO, port sizing and power recovery stages cannot move, remove or bypass them. A port sizing
stage may still give a buffer another size, and legalizes it again beside its pin. The clock tree stage puts one
root buffer at each clock pin ahead of the tree.

Bounds
~~~~~~

Each port's buffer must lie in the rows within 20 um of the core boundary that faces its pin, measured to the
buffer's far side, and its centre within 30 um of the pin's centre along that edge. Both figures come from the
west edge, where the rows are fewest.

* The 34 west inputs have their pins over 71 um at the west end of channel 1, but the channel has rows only in
  its two 15 um strips beside ``u_delay`` and ``u_pulse0``, four rows each, since its middle is kept for wires.
  A pin in the middle of the channel lies up to 18 um from the nearest row's centre, so 30 um along the edge
  gives every pin two to four rows and the outer pins the four rows of their strip.
* In a depth of 20 um a row holds eight ``sg13g2_buf_2`` (2.4 um), so the eight rows hold 64 buffers, and the
  34 west buffers take about half of them. The other half is left for the SRAM ties and drivers that later
  stages put into the same strips.
* The 73 ``obs_in`` buffers have their pins over 85 um of the north edge. Five rows lie within 20 um, and along
  the pins and 30 um to each side they offer room for about 300 buffers, of which the observation bus takes a
  quarter. The 73 ``obs_out`` buffers, over 73 um of the south edge, take about the same share.

The floorplan check holds every layout to these bounds after stitching, after the clock tree and routed
(``make port-buffers-check``), clock ports from the tree on. The base's flow has no port buffer stage, and its
layout misses them as ``signoff/pending`` lists, with repair cells of ``scan_en`` and ``test_mode`` more than
100 um into the core.

Release 3.0: 150 MHz speed grade
--------------------------------

Release 3.0 is the final revision with the core clock at 6.666 ns (150 MHz) at the slow corner, with release
1.2's function, registers and ``ID`` cycle for cycle at the ports, the 54-sample delay, and release 2.0's clock
gates and operand holds. The ring clock and scan shift stay at 25 MHz, and every port budget stays in ns, so
each core port's path inside the block has 0.834 ns less: 3.966 ns for the sample ports, 3.266 ns for the
strobe and the observation outputs, and 2.566 ns for the observation inputs, each less the 0.25 ns of setup
uncertainty. Power on the workload run at 150 MHz may reach 31.8 mW, release 2.0's 28.3 mW at the same energy
per cycle. The ring clock runs at 6.0006 core periods instead of 5.33, and ring writes land with sample 6 or 7
(Landing of a ring write). The RTL is release 2.0's copy with ``eco/final_fast/rtl.patch``, and the layout is
built with ``REVISION=final_fast`` inside release 2.1's outline, pins and pin order.

Timing wall
~~~~~~~~~~~

Release 2.1's netlist, laid out at 7.5 ns through the ECO stage without power recovery and timed at 6.666 ns,
fails on 82 endpoints, the worst by 0.299 ns, all register to register inside one unit, at depths of 30 to 43
cells (run 038). No SRAM path and no port fails. The largest group is the clipper's stage 5 (29 endpoints), then
the generators' first multiply (22), the meter's mixer, the loop's bounds and the detector's stages 6 to 8.
Synthesized and laid out at 6.666 ns, the unchanged RTL meets setup at the sign-off by +0.185 ns, but the repairs
that get it there take utilization to 55.5%, over the cap of 55%. The speed grade is therefore bound by area, and
the RTL's changes are chosen for the upsizing that they save.

Area budget
~~~~~~~~~~~

Release 2.1 uses 595,874 um2 of the 598,182 um2 that 55% of the free core allows, so the RTL and the layout
share 2,308 um2. A scan register costs about 64 um2, so a 32-bit add split across a register (17 registers,
about 1,100 um2) takes half of that. The changes below move logic and drop registers instead of adding them, and
the layout gives the slack beyond its aims back as area.

Pipeline changes
~~~~~~~~~~~~~~~~

Each change stays inside one module, whose ports behave as release 1.2's in every cycle, and no stage count
changes, so the pipeline of every unit and the 54-sample delay are as before.

=============== ==================================================================== =========== ===============
Unit            Change                                                               Registers   Area
=============== ==================================================================== =========== ===============
Clipper         stage 5 keeps the two 12 x 12 products without their 7 low bits;     +8          +508 um2
                the shift by lc follows the ``held5`` register with the sign and
                the select, in front of the output register
Peak detector   the ratio r is clamped to 4095 as stage 6 stores it, so stage 7's    -1          -64 um2
                r x G product starts from its register
ACLR meter      the mixer's product stage keeps bits 23 to 7 of each product and     -19         -1,216 um2
                a borrow for each difference, so the mixer sum is a 17-bit
                subtract; the energy clears in the dump cycle instead of through
                a select in front of its adder
=============== ==================================================================== =========== ===============

The clipper's stage 5 now reads:

================================ ==================================================================
Stage                            Work
================================ ==================================================================
5 product                        the two 12 x 12 products, shifted by 7
================================ ==================================================================

and the shift by lc, the sign and the choice between y and the clipped sample follow stage 5 as plain logic in
front of the output register. Two other changes were tried and left out (run 039). Booth digits of the excess,
formed as the generators take it, gained slack in the first multiply but lost it in the tap capture, and the
sequential check could not prove them. A jump test of the loop against a stored difference was not proved
either.

Layout
~~~~~~

* The layout tool's repairs and timing-driven placement give the slack beyond their aims back as area and power,
  at every stage of the speed grade. At the clock tree this took utilization from 55.5% to 54.9% for 0.08 ns of
  setup in the flow's estimate.
* The first observation bank (``u_obs_pipe.data1``) stands in a region 200 to 300 um below the north edge, just
  east of the column, under its pins. Left to the placer it stood with the second bank at the south edge, so the
  inputs crossed the block within their 2.32 ns and met setup by only 0.04 ns. The bank-to-bank path takes the
  crossing in a whole cycle instead.
* The register trees try a third root cell (``sg13g2_buf_8``) where the tree builder stops short of the root with
  the other two.
* Power recovery keeps 0.25 ns of setup at the slow corner in the flow's own extraction, which read 0.05 to
  0.15 ns more than the sign-off at 6.666 ns.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM branch of the clock tree stays as in the earlier releases, one branch from the clock pin that leads the
register trees by about 0.8 ns at the slow corner. A lead helps each read capture by its full value and costs
each SRAM input as much, so each macro's lead must stay within a window whose lower end is the lead less its read
slack and whose upper end is the lead plus its input setup slack (or, for ``u_delay``, raised to where the hold of
its inputs at the fast corner ends). On release 3.0's layout of run 039 the leads and windows at the slow corner
are:

======================= ========== ================ ================================================
Macro                   Lead (ns)  Window (ns)      Bounded by
======================= ========== ================ ================================================
``u_delay``             0.898      0.59 to 3.44     input hold (``A_DIN``), enables (``B_MEN``)
``u_gen[0].u_pulse``    0.896      0.61 to 2.13     read, bit mask (``A_BM``)
``u_gen[1].u_pulse``    0.892      0.83 to 2.30     read, enables (``A_WEN``)
``u_log``               0.892      0.72 to 3.01     read, enables (``A_WEN``)
``u_hist0``             0.886      0.51 to 1.34     read, write data (``B_DIN``)
``u_hist1``             0.886      0.29 to 1.32     read, write data (``B_DIN``)
======================= ========== ================ ================================================

The read of ``u_gen[1].u_pulse`` is the block's worst path, 0.059 ns above its window's lower end, and much of it
is one weak buffer behind the macro's pin. A longer lead for all macros would give that read 0.14 ns, but the
block's next path, a register to register path of the generators' multiply, would then bound setup 8 ps higher,
so the lead stays as it is.

Setup margin
~~~~~~~~~~~~

Every path keeps 0.05 ns of setup at the slow corner at the sign-off: a change in the metal layers like release
1.2's, which took 48 ps from its worst path, then still closes. Release 2.0's margin of 0.25 ns would cost, at
6.666 ns, the upsizing that the cap does not leave room for.

Releases 2.2 and 3.1: loop mends
--------------------------------

Six faults of the base RTL at the subframe boundary and in the loop (design review, L1 to L5 and L7) reached
every revision. The base RTL carries the mends and the final's patches are written on it, so releases 2.2 and 3.1
are release 2.1's and release 3.0's functions with them. The base is laid out again with its own stages, release
2.2 with release 2.1's and release 3.1 with release 3.0's, each in the base's outline, pins and macro placement.
Releases 2.2 and 3.1 deliver the final revision. Releases 1.1 and 1.2 carried the faults and are no longer built
or delivered. Their spare cells, metal change, released patches and base-layer digest stay in the tree with the
scripts that made them, which run at commit ``8cfdc69``.

The mends add no pin, ring address or log field. They add one register, the meter's enable as decision step 0 takes
it, which gates the within-margin result of step 1 as ``CTRL.meter_enable`` gates the over-the-limit result of step
0, and take the registers of decision steps 2 and 3 out of the loop with their two clock gates. The step is formed
in the log cycle instead, so a path now runs from ``THRESHOLD`` and ``GAIN`` through the step's add and clamp into
those registers and into the log SRAM's write data, which loses the SRAM clock's lead. The path from the decision
into the log SRAM keeps +0.469 ns at the slow corner on release 2.2's layout, and is not among the ten worst paths
of release 3.1, whose worst is the peak detector's excess (+0.125 ns at 6.666 ns), above the margin of 0.05 ns (run
043). ``ID`` is unchanged.

The base's floorplan places every pin from ``flow/settings/pin_plan.tcl``, the pins of the base since release
1.0. The pin placer orders the pins of an edge by the netlist, so the mended netlist alone moved them, and the
floorplans of the final's releases take their pins from the base's.

Targets
-------

========================================== ==========================================================
Target                                     Value
========================================== ==========================================================
Core clock                                 7.5 ns, setup uncertainty 0.25 ns, hold uncertainty 50 ps
Ring clock                                 40 ns, asynchronous to the core clock
Corners                                    setup and hold at slow (1.08 V, 125 C) and fast, 5% OCV
Sample input, output                       2.7 ns each
Subframe strobe input                      3.4 ns
Observation bus                            input 4.1 ns, output 3.4 ns
Ring ports                                 18 ns on the ring clock
Scan shift                                 40 ns, 10 ns on every port
Sample delay                               54 samples at most, the same in both revisions
Throughput                                 one sample per cycle, 122.88 MSPS at least
Outline                                    rectangle, aspect at most 1.5
Utilization                                50% on the base netlist, near 54% on the final one
Routing                                    signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
Static IR drop                             3% per rail at most
========================================== ==========================================================

Sizing
------

The first synthesis of the complete RTL gave 35,345 cells with three generators, 31,274 with two and 40,913
with four, macros, buffers and ties included. Two generators come nearest the planned 30,500, so
``GENERATORS`` is 2 and the block has six SRAMs (``runs/001_sizing.rst``). Each generator costs about 5,000
cells.

RTL freeze
----------

The base revision's RTL was frozen at commit ``bac21c8`` and changed twice since: at ``4b4265a`` for the
loop's freshness rule that the second review called for, and after release 3.0 for the five faults at the
subframe boundary and in the loop (design review, L1 to L5), which reach every revision after release 1.2
through the final's patches. An RTL change needs a reason from a report, a review finding or a failing test,
and the outline, pins and macro placement stay as they are for the final revision.
