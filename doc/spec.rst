..
   ----------------------------------------------------------------------------
   spec.rst : Dorsten-ACQ block specification
   ----------------------------------------------------------------------------

=====================================
Dorsten-ACQ block specification
=====================================

1 Function
==========

Dorsten-ACQ is the interleave-correction and fine-trigger engine of one
oscilloscope channel. The channel front end interleaves four sub-converters to
5 GS/s, and the receive PHY delivers one 10-bit sample of each sub-converter in
every smp_clk cycle (1.25 GHz). The block corrects each sample with a per-phase
FIR filter whose taps a background LMS estimator keeps up to date, finds level
crossings with hysteresis, interpolates each accepted crossing to 1/256 sample,
and resamples the stream from that trigger on so that the crossing falls on a
sample instant, to 1/32 sample. Four corrected 12-bit samples leave on the east
edge in every cycle, and a trigger record leaves on the north edge on tb_clk at
a constant latency. A byte-wide register ring on ring_clk configures the block
and reads back its memories.

The chip carries four instances, one per channel. The block is one flat level,
``dorsten_acq``, on ASAP7 at 0.63 V SS as the timing corner.

The ports, the register ring and the ordering rules are given in the interface
document (Dorsten-ACQ interface). This document gives the function, number
formats, pipeline, clocks, resets and the physical plan.

1.1 Sizing parameter
--------------------

The parameter ``TAPS`` in the design package sets the taps of each correction
FIR. It may be 3, 4 or 5 in the plan, but only odd values are supported by the
RTL (3 or 5). The value is 3, chosen from the first synthesis (the
size record in the run records). All formulas below are written for any odd
``TAPS`` with ``h = (TAPS - 1) / 2``.

2 Number formats and stream indexing
====================================

All samples and coefficients are two's complement. The formats are listed
below.

=====================  =====  ====================  =========================
Quantity               Bits   Unit                  Range
=====================  =====  ====================  =========================
raw sample x           10     input LSB             -512 to 511
corrected sample y     12     output LSB (1/4 x)    -2048 to 2047
FIR tap c              12     2^-10                 -2.0 to 1.999
FIR offset o           12     output LSB            -2048 to 2047
LMS error e            14     output LSB            -8190 to 8190
trigger level L        12     output LSB            -2048 to 2047
hysteresis H           12     output LSB            0 to 4095
trigger fraction f     8      1/256 sample          0 to 255
phase-table tap        15     2^-14                 -1.0 to 0.99994
=====================  =====  ====================  =========================

Cycle ``m`` is the smp_clk cycle whose capture edge ``E(m)`` loads input word
``m`` into the capture register. Its samples are ``x[4m+k] =
phy_sample[10k+9:10k]`` for ``k = 0..3``, so ``k = 0`` is the oldest and
sub-converter (phase) ``k`` delivers sample ``4m+k``. ``v[m]`` is phy_valid and
``r[4m+k]`` is phy_overrange[k] of word m.

``sat_N(a)`` clamps ``a`` to the range of an N-bit signed number. ``a >>> s``
is the arithmetic shift, which rounds towards minus infinity. ``rne(a, s)`` is
``a / 2^s`` rounded to the nearest integer with ties to even, the unbiased
rounding used by the LMS.

3 Correction filter
===================

3.1 Filter
----------

Phase ``p`` filters sample ``n = 4m + p`` with its own taps ``c_p[j]``, ``j =
0..TAPS-1``, and offset ``o_p``:

.. code-block:: text

   acc  = sum over j of c_p[j] * x[n + j - h]
   y[n] = sat_12((acc + o_p * 256 + 128) >>> 8)

The window of phase 0 reaches back into cycle m-1 and that of phase 3 forward
into cycle m+1. With the identity taps (``c_p[h] = 1024``, other taps 0) and
``o_p = 0`` the output is ``y = 4x``.

A coefficient set word holds the ``TAPS`` taps of one phase, tap ``j`` at bits
``[12j+11:12j]``, with zeros above bit ``12 TAPS - 1``.

3.2 Tap and offset sources
--------------------------

While CONTROL.coef_enable is 0 every phase uses the identity taps and a zero
offset. While it is 1, phase ``p`` uses the taps of set SET_SELECT of its own
coefficient memory and offset ``o_p``. ``o_0`` is the OFFSET0 register. ``o_1``
to ``o_3`` are the LMS offset accumulators, which reset to 0.

The filter's tap registers load in three cases only:

- a reload read of set SET_SELECT, made when coef_enable rises and whenever
  SET_SELECT changes while coef_enable is 1;
- an LMS update of the active set, which loads the written word;
- a ring write of the active set of that phase, which loads the written word.

A ring read never loads them.

3.3 Valid
---------

A corrected cycle is valid only when every input cycle that its window reads is
valid:

.. code-block:: text

   u[m]  = v[m-1] and v[m] and v[m+1]
   ov[m] = any r over cycles m-1, m and m+1

After smp_rst_n the valid history is 0, so the first valid corrected cycle
needs three valid input cycles. ``ov`` is used by the snapshot fill only.

4 Background LMS estimator
==========================

4.1 Stored error
----------------

The error of corrected sample ``n`` is twice its distance from the mean of its
two neighbours. It is stored in the snapshot for readback only and takes no
part in the update:

.. code-block:: text

   e[n] = 2 y[n] - y[n-1] - y[n+1]

4.2 Pass schedule
-----------------

The estimator works in passes. A pass fills the four snapshot memories and
reads them back to add their statistics to the sums of section 4.3, K times
over, and then updates the taps of phases 1 to 3 and their offsets once from
the sums of all K snapshots. K is 2 to the power of LMS_STEP.snapshots, and
values of that field above 4 are used as 4, so K is 1, 2, 4, 8 or 16. Phase 0
is the reference and is never adapted. A pass starts when lms_enable and
coef_enable are both 1 and no ring request to a snapshot or coefficient memory
is waiting. It latches SET_SELECT as the set that it updates, and
LMS_STEP.snapshots as its K.

Each of the K snapshots goes through the two states below, and the last one
also issues the update.

=========  =======================================================  ===========
State      Work                                                     Cycles
=========  =======================================================  ===========
FILL       store 256 consecutive eligible cycles, address 0 to 255  256 or more
GRADIENT   read the snapshot back and add to the sums, then, after  300 from
           the K-th snapshot only, update the set and the offsets   the last
                                                                    stored cycle
=========  =======================================================  ===========

Cycle ``m`` is eligible for the fill when ``u[m]``, ``u[m+1]`` and not
``ov[m]`` all hold. An ineligible cycle restarts the fill of that snapshot at
address 0, so the 256 stored cycles of a snapshot are always consecutive.
Snapshot memory ``p`` stores at address ``a`` the word of phase ``p`` of the
``a``-th stored cycle:

=========  ====  ==========================================
Bits       Size  Content
=========  ====  ==========================================
[9:0]      10    raw sample x
[21:10]    12    corrected sample y
[31:22]    10    error, sat_10(e >>> 2), for readback only
=========  ====  ==========================================

Let ``m_f`` be the last cycle that a fill stored. The next fill of the same
pass, or the first fill of the next pass, can store cycles from ``m_f + 300``
on. After the K-th fill the new taps and offsets apply exactly from the
corrected samples of cycle ``m_f + 300``, and every earlier cycle is filtered
with the old ones, so every snapshot of a pass sees the same taps. The first
fill after lms_enable rises starts with the first eligible cycle after the
change reaches the smp_clk side.

4.3 Statistics
--------------

Every sum is formed from the corrected samples of the snapshot. Let ``Y(i)``
be the corrected sample at stream position ``i = 4a + q`` of one snapshot. For
each phase ``p``, snapshot cycle ``a = 1 .. 254`` and ``n = 4a + p``, the sums
below are added over the K snapshots of the pass, starting from 0:

.. code-block:: text

   d(n)  = Y(n+1) - Y(n-1)
   P[p] += Y(n) * Y(n)          power             phases 0 to 3   34-bit unsigned
   A[p] += Y(n) * d(n)          asymmetry         phases 1 to 3   36-bit signed
   D[p] += d(n) * d(n)          difference power  phases 1 to 3   36-bit unsigned
   M[p] += Y(n)                 mean              phases 0 to 3   24-bit signed

The widths hold the exact sums for K up to 16. At the matched state, for any
stationary input that is not locked to the sample clock, P[p] equals P[0],
A[p] is 0 and M[p] equals M[0] within the spread of a finite snapshot. A phase
whose gain is high has P[p] above P[0]. A phase that samples late has A[p]
above 0, because its sample leans towards the next one.

Each sum is a loop through one register, which clock skew cannot help, so the
add is cut into blocks of at most 12 bits (34 bits as 12, 12 and 10, 36 bits
as three blocks of 12, 24 bits as two of 12). In every cycle each block adds
its slice of the operand and the carry that the block below registered in the
previous cycle, and all blocks of a sum share one clock gate. After the last
operand of a snapshot the blocks add zeros until no carry is left, one cycle
per block boundary, so the sums are complete two cycles after their last
operand, and the update reads them only then. The values are the exact sums
given above.

4.4 Update
----------

A tap is held to 2^-9 of a code. The integer part ``c`` is the 12-bit tap of
section 3.1, and the fraction ``f`` (9 bits, unsigned) lives in the spare bits
of the set word, so the tap value is ``T = 512 c + f``, a 21-bit signed
number. The filter uses the integer part only. The set word is laid out as
listed below.

=========  ====  ==================================================
Bits       Size  Content
=========  ====  ==================================================
[11:0]     12    integer part of tap 0
[23:12]    12    integer part of tap 1 (the centre tap)
[35:24]    12    integer part of tap 2
[44:36]    9     fraction of tap 0
[53:45]    9     fraction of tap 1
[62:54]    9     fraction of tap 2
[63]       1     0, written 0 by every update and by the ring
=========  ====  ==================================================

The fractions take 27 of the 28 spare bits, so revision 2.0 supports TAPS = 3
only.

The steps are normalised by leading ones. ``lead(v)`` is the position of the
highest 1 of a positive ``v`` (``floor(log2 v)``) and 0 for ``v = 0``.
``clamp21(v)`` clamps ``v`` to ``-(2^20 - 1) .. 2^20 - 1``, and ``sat21(v)``
clamps it to ``-2^20 .. 2^20 - 1``. With ``s = LMS_STEP.step`` and
``k = min(LMS_STEP.snapshots, 4)`` the update of phase ``p = 1..3`` is:

.. code-block:: text

   Lp  = lead(P[0])
   gs  = max(Lp + s - GAIN_SHIFT, 0)
   ug  = clamp21(rne(P[p] - P[0], gs))                gain step, 2^-9 code

   Ld  = max(lead(D[p]), Lp - DIFF_CAP)
   ts  = max(Ld + s - TIMING_SHIFT, 0)
   ut  = clamp21(rne(A[p], ts))                       timing step, 2^-9 code

   T[1] <= sat21(T[1] - ug)
   T[0] <= sat21(T[0] + ut)
   T[2] <= sat21(T[2] - ut)

   dm  = M[p] - M[0]
   if |dm >>> (8 + k)| <= OFFSET_LIMIT:
       o_p <= clamp(o_p - rne(dm, 8 + k + OFFSET_SHIFT), -OFFSET_LIMIT, OFFSET_LIMIT)

GAIN_SHIFT (18), TIMING_SHIFT (19), DIFF_CAP (6) and OFFSET_SHIFT (1) are
constants of the design package. ``(P[p] - P[0]) / 2^Lp`` is between one and
two times the relative power difference, which is twice the gain error, so
``ug`` removes between ``2^-s`` and ``2^(1-s)`` of the gain error per update.
``A[p] / D[p]`` is the change of the outer-tap pair that cancels the phase's
timing error at the input's frequency, so ``ut`` removes the same share of the
timing error. D falls towards DC and towards fs/2, and DIFF_CAP limits the
timing step where D is below 1/64 of P[0], so that noise near fs/2 is not
amplified. The outer taps move as an antisymmetric pair and their sum, the
symmetric part that a bandwidth correction loaded over the ring sets, is left
alone. ``dm >>> (8 + k)`` is the mean difference in output LSB within 1%
(each snapshot adds 254 samples, not 256). A pass whose mean difference of a
phase exceeds OFFSET_LIMIT leaves that phase's offset alone and sets the
status flag offset_skipped, because an input tone locked to a quarter or half
of the sample rate looks like an offset. Phase 0's offset (OFFSET0) anchors
the common offset.

The taps of all three phases are written in one cycle: the coefficient memory
of each phase is read at edge N, the step is added, and the word is written
at edge N+1. The steps are formed before the read, so the read, add and
write-back stay in one cycle. Each tap's integer sum is formed twice, for both
carries out of the 9-bit fraction sum, and the carry only selects one of them.
The 13-bit integer sum cannot wrap, so it is out of range exactly when its two
top bits differ, and its sign bit then selects 0x7ff with fraction 0x1ff or
0x800 with fraction 0. The word goes to the memory's write data through one
mux, and its integer parts go to the FIR tap registers. An assertion holds
each write to exactly one cycle after its read. A later update of the same set
comes a whole pass later.

4.5 Abort and interaction with the ring
---------------------------------------

A pass ends without an update (status flag pass_aborted) when SET_SELECT
changes, lms_enable or coef_enable falls, or smp_rst_n is asserted, in any of
its K snapshots. A ring request to a snapshot or coefficient memory that
arrives during a FILL cancels the pass without an update. The request is then
served, and the next pass starts after it from the first of its K snapshots.
A cancelled pass does not set pass_aborted, because only the host's own
request stopped it. A request that arrives during GRADIENT waits for that
GRADIENT to end, which is at most 300 smp_clk cycles, and then cancels the
pass in the same way unless that GRADIENT was the pass's last. The pass count
in the status word counts updates.

A ring write of a set word writes all 64 bits, so it sets the fractions as
well as the integer taps, and the FIR tap registers of the active set take the
integer parts. A host that writes only the integer taps, with zeros above bit
35, clears the fractions. A ring read returns the whole word with the
fractions.

4.6 Limitations
---------------

A tone at a multiple of fs/8 (fs/4 included) makes the per-phase statistics
differ as a mismatch would, so the estimator cannot tell the two apart and
must be frozen (lms_enable = 0) while such a tone is present. Second-order
statistics at lags of one sample give three conditions per phase for gain and
timing, so a bandwidth mismatch is measured by the host and loaded as a set,
and the estimator tracks gain, timing and offset around it. Three taps
correct a skew through a first-order delay only, so the skew image left by
the taps grows with frequency (section 10).

5 Fine trigger
==============

5.1 Crossing with hysteresis
----------------------------

The trigger works on the corrected samples. With CONTROL.trig_slope = 1 the
samples and the level are negated, so a falling edge is found with the rules of
a rising one. With ``s[n]`` the (possibly negated) sample and ``Ls`` the
(possibly negated) level, each sample in stream order gives:

.. code-block:: text

   hi[n]    = s[n] >= Ls
   lo[n]    = s[n] <  Ls - H
   fire[n]  = armed[n-1] and hi[n]
   armed[n] = lo[n] or (armed[n-1] and not hi[n])

A cycle is searched only when its crossing pairs are valid, that is when
``u[m-1]`` and ``u[m]`` hold. A cycle that is not searched disarms the trigger
and fires nothing, so a crossing after a gap needs a sample below ``Ls - H``
first. The trigger is also disarmed while trig_enable is 0 and after smp_rst_n.

5.2 Interpolation
-----------------

A crossing at sample ``n`` lies between ``a = s[n-1] < Ls`` and ``b = s[n] >=
Ls``. Its fraction counts back from sample ``n``:

.. code-block:: text

   f = floor(256 * (b - Ls) / (b - a))        0 <= f <= 255

The crossing lies at stream time ``n - f/256``. The divide is a restoring
division. Its five upper bits, which address the phase table, are ready two
cycles after the search, and the three lower bits finish on the record path.

5.3 Acceptance and record
-------------------------

tb_clk is smp_clk divided by four and edge-aligned, so each tb_clk period holds
four smp_clk cycles. The slot of cycle ``m`` is the position of ``E(m)`` after
the last tb_clk rising edge at or before it, 0 to 3: slot 0 means that ``E(m)``
coincides with a tb_clk rising edge. A tb_clk period ``P`` is the four cycles
with slots 0 to 3 that start at tb_clk edge ``T_P``.

The first crossing of a period is accepted. Every other crossing of the same
period sets that period's trig_lost. Two accepted crossings can therefore be
one cycle apart, the last of one period and the first of the next.

The record of period ``P`` is launched on trig_* by the tb_clk edge ``T_P + 5
x 3.2 ns``, that is five tb_clk periods after ``T_P``, and held for one tb_clk
period. A period without an accepted crossing gives trig_valid = 0 and all
other fields 0. The fields are listed in the interface document.

The smp_clk side finds the tb_clk phase by sampling a tb_clk toggle register
on a timed path. It needs two tb_clk periods after both domains leave reset,
and records of earlier periods are not delivered. While tb_rst_n is asserted
trig_* is 0.

6 Resampler
===========

The resampler shifts the corrected stream so that each accepted crossing falls
on a sample. With ``u`` the shift in samples, output sample ``i`` is the
three-point interpolation of ``y`` at time ``i - u``:

.. code-block:: text

   z[i] = sat_12((hm * y[i-1] + h0 * y[i] + hp * y[i+1] + 8192) >>> 14)

Entry ``k`` of the phase table holds the taps for ``u = (2k+1)/64``. The
entry is addressed by ``f[7:3]``, so the shift is within 1/64 sample of
``f/256`` and no carry leaves the table. The ideal taps are the Lagrange
weights ``hm = u(u+1)/2``, ``h0 = 1 - u^2`` and ``hp = u(u-1)/2``, scaled by
2^14 and rounded. The host loads the table over the ring. An entry is 46 bits:

=========  ====  ================================================
Bits       Size  Content
=========  ====  ================================================
[14:0]     15    hm, tap of y[i-1]
[29:15]    15    h0, tap of y[i]
[44:30]    15    hp, tap of y[i+1]
[45]       1     parity, the XOR of bits [44:0]
=========  ====  ================================================

After smp_rst_n, and while CONTROL.resample_enable is 0, the output is the
corrected sample (``z = y``). With resample_enable = 1 an accepted crossing at
sample ``n`` switches the taps for every output sample from ``n`` on, and the
samples before ``n`` in the same cycle keep the previous taps (or pass
unchanged if there were none since reset). A parity error on a table read sets
the sticky status flag parity_error, and the entry is used as read.

The output valid is ``acq_valid[m] = u[m-1] and u[m] and u[m+1]``, with or
without resampling. A gap in phy_valid at cycle ``m0`` therefore clears
acq_valid for cycles ``m0-2`` to ``m0+2``. acq_sample is 0 while acq_valid is
0.

7 Pipeline and latency
======================

The latency from the edge ``E(m)`` that captures word ``m`` to the edge that
launches its result on acq_* is exactly 15 smp_clk cycles. The plan of the
stages is listed below, edge by edge after ``E(m)``.

=======  ===========  ======================================================
Edge     Unit         Work
=======  ===========  ======================================================
+0       capture      input register
+1       fir          window complete with word m+1, offset term
+2, +3   fir          partial products and compression
+4       fir          final sum, round, saturate: y of cycle m
+5       trigger      compares, hysteresis, first crossing
+6       trigger      interpolation operands
+7, +8   trigger      divide, five upper quotient bits
+9       resampler    phase table read address presented
+10      resampler    phase table data, per-sample tap select
+11      resampler    products of the taps and 4-bit sample digits
+12      resampler    carry-save sum of the nine products
+13      resampler    final add and round
+14      output       saturate, output register loaded
+15      output       acq_* launched
=======  ===========  ======================================================

The RTL may move work between stages, but the latency is 15 and constant. The
budget of 16 cycles leaves one spare. The testbench measures the latency on
every run and prints it.

8 Clocks, modes and resets
==========================

8.1 Clocks
----------

The four clocks are listed below. smp_clk and tb_clk are created on their own
ports with rising edges at time 0 and are timed as synchronous in both
directions.

==========  ==========  =========  =============================================
Clock       Frequency   Period     Contents
==========  ==========  =========  =============================================
smp_clk     1.25 GHz    0.8 ns     datapath, nine macros, LMS, held registers
tb_clk      312.5 MHz   3.2 ns     trigger record register, tb toggle
ring_clk    50 MHz      20 ns      ring node, registers, handshake
scan_clk    100 MHz     10 ns      scan shift only
==========  ==========  =========  =============================================

8.2 Modes
---------

In functional mode test_mode and scan_en are 0. In shift mode test_mode is 1
and every functional clock root is replaced by scan_clk in a clock mux, so that
every register and macro clock pin is on scan_clk, and scan_en shifts the eight
chains. Clock gates are the kit's ICG cell, with its test enable driven by
scan_en.

8.3 Resets
----------

Each domain has its own active-low reset port. The reset is asserted
asynchronously into the first stage of a three-stage chain, and the last stage
drives every other register of the domain as a synchronous reset. Assertion
therefore reaches the logic on the second edge of the domain's clock, and
release on the third, both on a clock edge. The registers of the domain take
their reset values at the third edge after assertion. Until that edge the
outputs of the domain keep their previous values, which are undefined after
power-up. Registers that carry no control state have no reset.

The minimum length of each reset is given below. The ring side holds a
synchronized copy of smp_rst_n, and the smp_clk side one of ring_rst_n, so
both clocks must run for the stated cycles.

============  ==================================================  ===========
Reset         Minimum length                                      Clears
============  ==================================================  ===========
smp_rst_n     4 smp_clk cycles and 4 ring_clk cycles (80 ns)      smp_clk side
tb_rst_n      4 tb_clk cycles and 4 smp_clk cycles                tb_clk side
ring_rst_n    4 ring_clk cycles and 4 smp_clk cycles (80 ns)      ring side
============  ==================================================  ===========

What a reset of one domain alone does is given in the interface document. The
coefficient memories and the phase table keep their contents through every
reset, and no write reaches them while smp_clk is in reset.

8.4 Limitation: ring reset with smp_clk stopped
-----------------------------------------------

A ring_rst_n that is asserted and released while smp_clk is stopped does not
meet its minimum length, because smp_clk must run for four of its cycles. The
smp_clk side then sees the ring reset only as a one-cycle pulse of its copy
of ring_rst_n, on the second edge after smp_clk restarts, long after the ring
side has left reset. The pulse absorbs every toggle that changed while the
clock was stopped.

For the held registers the smp_clk side reloads its copies once after the
pulse, so they take the values that the ring registers hold at that edge,
written or not. This reload has no toggle behind it. A held write whose ring
edge falls within two smp_clk cycles of the reload is therefore taken as an
unsynchronized word, which zero-delay simulation cannot show. The copies are
right again once the toggle of that write has crossed.

Nothing reloads a memory request. A request issued between the end of such a
ring reset and the restart of smp_clk completes with ready = 1 and error = 0
without being executed, and REQ_RDATA holds the previous answer. The host
must not issue a request after a ring reset until smp_clk has run for four
cycles, or must check the written word by a read.

9 Floorplan and clocking
========================

9.1 Outline
-----------

The core is a rectangle of about 2.5:1, long from west to east, sized from the
first synthesis so that standard cells and macros fill 53% of it. Samples
enter on the west edge and leave on the east edge. The trigger record and the
smp_clk and tb_clk roots use the north edge, the ring and scan the south edge.
Signals route on M1 to M7.

9.2 Regions
-----------

From west to east: the capture register at the west edge; the four FIRs, with
their coefficient macros in a row along the north edge above them; the LMS,
with the four snapshot macros in a row along the south edge east of the FIRs;
the trigger at the north edge by the trig_* pins, with the phase table beside
it; the resampler in the middle of the east half; and the output register at
the east edge. The ring node sits at the south edge by its pins. The macros'
signal pins are on M4 on their west edge, so macros are placed R0 or MY with
that edge towards their logic and a channel of at least 10 um.

9.3 Power grid
--------------

M1 and M2 carry the follow-pin rails, M5 vertical and M6 horizontal straps, and
M7 vertical straps that are the block's VDD and VSS pins. M5 straps over each
macro reach its M4 supply pins. The static drop is planned at 2% against the
3% limit, with 3.0 mW for each 64x64 coefficient macro, 1.2 mW for each
snapshot macro and 0.3 mW for the phase table.

9.4 Clock trees
---------------

The smp_clk tree is balanced over all registers and macro clock pins, the
macro pins hung on the register tree. Port budgets count from the mean clock
arrival at the registers, and registers on port paths stay within 30 ps of it.
Useful skew is used only between two different clock pins, and every sink
stays within 350 ps of insertion delay. The coefficient update loop starts at
the read clock pin of a coefficient macro, passes the saturating subtraction
and ends at the write data of the same macro, and the read data also feeds
the filter taps. The read clocks of coefficient sets 1 to 3 are therefore
scheduled early, each by a buffer of its own driven from higher up its
branch, while every write clock stays balanced at or after the mean. A late
write clock would add to the insertion delay and gives the taps nothing.
Set 0 never adapts, so its read clock stays balanced. The offset sinks are
listed in constraints/skew_schedule.csv, at most 120 ps from the mean. Loops
through one register (the LMS sums, the offset accumulators and the
hysteresis state) close in logic. The tb_clk tree is matched to the smp_clk
mean arrival by buffers at its root.

The clock muxes are sized to AO22x2 and held by their ports, each followed
by a root buffer that drives the wire into the block. The clock gates are
sized to ICGx4, and the trees are built from SLVT buffers with leaf clusters
of at most 30 sinks within 35 um. The flow re-reads the constraints once the
trees exist, so that the port budgets count from the built tree, before
setup and hold repair.

9.5 Scan
--------

Every register except the first stage of each reset chain is a scan flop,
stitched by location into eight chains from scan_in[7:0] to scan_out[7:0].
The chains are balanced over the whole block: each is a vertical slice of the
roughly placed block, run north through its west half and back south through
its east half, so that both of its ends lie at the south end of the slice, on
the south edge or, where the snapshot macros fill it, just north of them. The
longest chain may hold at most 2% more registers than the mean of the eight.

The smp_clk registers are spread over all chains. The registers of each other
clock tree (ring_clk, tb_clk) go into one chain as one contiguous run, and two
such runs never share a chain, so a chain meets a tree boundary at most twice.
Every boundary is passed through a lockup latch (DLLx1_ASAP7_75t_L), clocked
from the clock net of the register ahead of it and open while that clock is
low. Each latch is named after the two trees (scan_lockup_tb_to_smp for the
latch from the tb_clk run into the smp_clk register behind it), so its name
does not depend on the placement, while the register that it feeds does.
Synchronizer stages stay directly ahead of the register that they feed, and
no chain ends on the first stage of a synchronizer.

Note that the latch at the end of the tb_clk run opens on the falling edge of
tb_clk, which is also a rising edge of smp_clk, and the scan input arcs of
the kit's scan flop have no condition. In functional mode, where scan_en is
0 and the scan input is never captured, the paths through the latches are
therefore bounded at one smp_clk period with no hold check, and the latch's
D to Q arc is disabled (constraints/func.sdc).

The closure-1 run stitched the chains below (scan_chains.rpt of its build),
with a mean of 886.9 registers and 4 lockup latches.

=====  ==========================  =========  ==================
Chain  Trees in order              Registers  Boundaries crossed
=====  ==========================  =========  ==================
0      smp_clk                     887        0
1      smp_clk                     887        0
2      smp_clk                     887        0
3      smp_clk                     887        0
4      smp_clk, ring_clk, smp_clk  886        2
5      smp_clk, tb_clk, smp_clk    887        2
6      smp_clk                     887        0
7      smp_clk                     887        0
=====  ==========================  =========  ==================

10 Reference model results
==========================

The reference model (``model/dorsten_model_pkg.sv``) implements sections 3 to
6 bit-exactly as SystemVerilog functions, and the testbench checks the block
against it. The LMS study (``model/lms_study.sv``) runs the model's filter and
LMS passes on a modelled front end and measures what the estimator does to the
corrected stream. Every figure in this section comes from one run of the
commands below, made from the project root with the design package as it
stands (TAPS = 3, GRAD_SHIFT = 16, OFFSET_SHIFT = 2). The build takes about
50 s and the run about 105 s. Verilator does not create the parent folders of
``--Mdir``, so the folder is made first.

.. code-block:: text

   mkdir -p build/model_study/obj
   verilator --binary --timing -Wno-fatal --Mdir build/model_study/obj \
       rtl/dorsten_pkg.sv model/dorsten_model_pkg.sv model/lms_study.sv \
       --top-module lms_study
   build/model_study/obj/Vlms_study

10.1 Front end and measurement
------------------------------

Each sample is the input at its sub-converter's sampling instant, scaled by
that converter's gain, shifted by its offset, given 0.3 LSB rms of Gaussian
noise, rounded to 10 bits and clipped with its overrange flag. The matched
front end has gain 1, no offset and no skew on every phase. The mismatched
front end is listed below. The skew-only front end of section 10.7 has the
skews of the mismatched one with gain 1 and no offset.

=====  ======  ===============  =========
Phase  Gain    Offset (in LSB)  Skew (ps)
=====  ======  ===============  =========
0      1.000   0                0
1      1.020   +3               +1.5
2      0.985   -2               -1.0
3      1.010   +1               +0.5
=====  ======  ===============  =========

The inputs are tones of 495 input LSB (-0.3 dBFS) or 49.5 LSB (-20.3 dBFS),
and noise built from 64 tones of random frequency and phase at 128 or 12.8 LSB
rms. The noise tones and the tones of the sweeps in sections 10.5 and 10.7 are
kept at least 20 MHz away from every multiple of fs/8 (625 MHz), because a
256-cycle snapshot cannot tell such a tone from a phase mismatch. Every LMS
case starts from the identity taps with OFFSET0 = 0, OFFSET_LIMIT = 64 and the
offsets at 0. Its passes follow section 4.2 exactly, with 256 consecutive
eligible cycles in each fill and new values from cycle m_f + 300, where the
next fill starts.

Spurs are measured on 16384 corrected samples with a four-term Blackman-Harris
window. The image is the largest of the components at fs/4 - f, fs/4 + f and
fs/2 - f, in dB below the tone. The offset spurs at fs/4 and fs/2 are in dB
below a full-scale sine (2048 output LSB). Taps trained on noise or DC are
judged with probe tones at 100, 1100 and 2300 MHz through the same converters,
and the worst image is given. The measurement floor is about -90 dBc for a
full-scale tone and -70 dBc for a tone at -20.3 dBFS. A positive image figure
means that the image is larger than the tone, so the corrected stream is
destroyed.

10.2 Matched converters
-----------------------

With matched converters every tap should stay at its identity value and every
offset at 0 (Dorsten-ACQ plan review, finding DR-1). The table below gives, at
the reset step of 8, the largest move of any tap (in codes) and of any offset
(in output LSB) over 1000 passes, and the spurs after them. A tap move of 3072
means that a centre tap reached the 12-bit limit.

====================  ========  ======  =========  =========  =========
Input                 Tap move  Offset  Image dBc  fs/4 dBFS  fs/2 dBFS
====================  ========  ======  =========  =========  =========
3 MHz -0.3 dBFS       0         0       -94.6      -101.4     -101.5
100 MHz -0.3 dBFS     0         1       -91.0      -94.0      -91.6
600 MHz -0.3 dBFS     13        1       -91.6      -97.4      -98.9
1100 MHz -0.3 dBFS    0         16      -92.2      -51.4      -71.8
2300 MHz -0.3 dBFS    3072      64      -19.2      -45.2      -58.7
noise 128 rms         348       30      -3.1       -53.5      -54.0
3 MHz -20.3 dBFS      0         0       -72.8      -97.3      -115.4
100 MHz -20.3 dBFS    0         0       -73.3      -102.5     -99.7
600 MHz -20.3 dBFS    0         0       -72.2      -92.8      -107.8
1100 MHz -20.3 dBFS   0         2       -68.0      -73.1      -78.5
2300 MHz -20.3 dBFS   0         4       -74.3      -72.0      -68.7
====================  ========  ======  =========  =========  =========

At step 8 the identity taps hold for full-scale tones from 3 MHz to 1.1 GHz,
except that the 600 MHz tone moved the taps of phase 2 by 13 codes, which
leaves the image at -91.6 dBc. The full-scale 2.3 GHz tone drives the taps of
phases 1 and 3 to the limit and leaves an image of -19.2 dBc. Noise moves the
taps of phases 1 and 3 by up to 348 codes (tap sums 163 and 181), and the probe
image then reaches -3.1 dBc. At -20.3 dBFS no tap moves, because every update
rounds to 0. The full-scale 1.1 GHz tone leaves the taps alone but moves the
offsets by up to 16 LSB, which raises the fs/4 spur from -112.2 to -51.4 dBFS.

The table below gives the largest tap move over 1000 passes on the same
full-scale inputs for each LMS_STEP.

==================  ======  ======  ======  ======  ======  ======  =======
Input               Step 4  Step 5  Step 6  Step 7  Step 8  Step 9  Step 10
==================  ======  ======  ======  ======  ======  ======  =======
3 MHz -0.3 dBFS     3072    371     46      0       0       0       0
100 MHz -0.3 dBFS   3072    715     17      0       0       0       0
600 MHz -0.3 dBFS   1023    251     72      200     13      0       0
1100 MHz -0.3 dBFS  3072    662     119     0       0       0       0
2300 MHz -0.3 dBFS  3072    3072    3072    3072    3072    0       0
noise 128 rms       3072    3072    3072    3072    348     37      16
==================  ======  ======  ======  ======  ======  ======  =======

Below step 7 the matched state is lost on every input. Steps 7 and 8 keep it
for tones up to 1.1 GHz apart from the 600 MHz tone, and steps 9 and 10 keep
it for all five tones. Noise moves the taps at every step, to the limit at
step 7 and below. Near fs/4, which is the case behind DR-1, the identity taps
are not kept at step 8. In the sweep of section 10.5 the matched taps moved by
200 codes at 1150 MHz, 46 codes at 1300 MHz and 355 codes at 1350 MHz.

10.3 Mismatched converters and the step
---------------------------------------

The table below gives the image of the mismatched front end before the first
pass and after 1000 passes, for each LMS_STEP.

==================  ======  ======  ======  ======  ======  ======  ======  =======
Input               Before  Step 4  Step 5  Step 6  Step 7  Step 8  Step 9  Step 10
==================  ======  ======  ======  ======  ======  ======  ======  =======
3 MHz -0.3 dBFS     -39.0   -19.6   -22.0   -54.4   -63.9   -57.5   -48.1   -41.6
100 MHz -0.3 dBFS   -39.0   -18.0   -23.3   -60.7   -60.2   -54.3   -45.3   -40.4
600 MHz -0.3 dBFS   -38.7   -22.9   -55.7   -54.8   -63.0   -60.4   -48.3   -40.5
1100 MHz -0.3 dBFS  -38.2   +8.3    -59.5   -61.2   -57.2   -49.5   -44.5   -38.9
2300 MHz -0.3 dBFS  -36.1   -15.4   -16.4   -19.0   -19.1   -19.1   -19.1   -19.2
noise 128 rms       -36.2   -0.6    -0.8    -17.4   -35.8   -39.9   -37.0   -37.3
100 MHz -20.3 dBFS  -38.9   -23.5   -27.0   -38.3   -39.1   -39.1   -39.1   -39.1
==================  ======  ======  ======  ======  ======  ======  ======  =======

At step 8 the image of full-scale tones from 3 MHz to 1.1 GHz falls by 10 to
18.5 dB within 10 passes and ends between -49.5 and -60.4 dBc. From 30 passes
on it changes by 2 dB or less, and the taps stop short of the target. At 3 MHz
the tap sums of phases 1 to 3 end at 1003, 1034 and 1012 against 1024/g of
1004, 1040 and 1014. Step 7 goes further (-57.2 to -63.9 dBc, with tap sums of 1003, 1037 and 1012 at 3 MHz), but on matched
converters it lets the 600 MHz tone move the taps by 200 codes and noise drive
them to the limit, and its offsets do not settle exactly (section 10.4). Steps
9 and 10 stop earlier, at -38.9 to -48.3 dBc. At steps 4 to 6 the offsets run
to OFFSET_LIMIT on every input. At steps 4 and 5 the taps move by 222 to 3072
codes, and the image ends worse than it started on every input except the 600
and 1100 MHz tones at step 5.

The 2.3 GHz tone diverges at every step from 4 to 10, to between -15.4 and
-19.2 dBc, so this is a fault of the gradient rule, not of the step (section
10.5). Broadband noise improves the image by 3.7 dB at step 8 and by 0.8 and
1.1 dB at steps 9 and 10. It ends 0.4 dB worse at step 7 and 18.8 dB worse at
step 6, and at steps 4 and 5 it ends at -0.6 and -0.8 dBc. At -20.3 dBFS
the taps do not move at step 7 or above. At steps 4 to 6 the offsets diverge,
and the taps move with them by 44 to 545 codes.

10.4 Offsets and the common offset
----------------------------------

The offset loop sees no tap motion on the 100 MHz tone at -20.3 dBFS at step 7
and above, so that case isolates it. The offsets should settle at -12, +8 and
-4 output LSB (phase 0 is not corrected). The table below gives them after
1000 passes.

=====  ==============  ==============  =========  =========
Step   o1, o2, o3      Passes skipped  fs/4 dBFS  fs/2 dBFS
=====  ==============  ==============  =========  =========
start  0, 0, 0         none            -51.3      -50.7
4      +64, +64, +64   999             -35.9      -40.2
5      -64, -64, -64   999             -34.9      -47.1
6      +32, +11, +64   999             -44.5      -37.5
7      -14, +8, -6     0               -95.5      -66.2
8      -12, +8, -4     0               -95.5      -127.6
9      -12, +7, -5     0               -69.7      -127.6
10     -11, +5, -5     0               -61.3      -68.7
=====  ==============  ==============  =========  =========

With OFFSET_SHIFT = 2 the offset loop converges exactly at step 8 only. From
step 6 down it runs to OFFSET_LIMIT on at least one phase and sets
offset_skipped in 999 of 1000 passes. At step 7 it ends 2 LSB off on phases 1
and 3, and from step 9 on it ends 1 to 3 LSB off. At step 8 the -20.3 dBFS tones from 3 MHz to 2.3 GHz and the 12.8 LSB
rms noise all end within 2 LSB of the target (-10 to -13, +7 to +9 and -2 to
-5) with the taps unmoved. On full-scale tones near 1.1 GHz the offsets do not
reach the target. The mismatched front end ended at -5, +19 and +2 on the 1.1
GHz tone, and its fs/4 spur stayed at -51.4 dBFS.

The common offset is anchored by phase 0, which is finding DR-2 of the plan
review. The DC runs below add +100 input LSB to a 100 MHz tone at -20.3 dBFS
or to 128 LSB rms noise and run 3000 passes at step 8. The largest sum is the
largest magnitude of o1 + o2 + o3 during the run.

=======================  ==========  =============  ===========  ===============  =========
Input                    Front end   o1, o2, o3     Largest sum  fs/4, fs/2 dBFS  Image dBc
=======================  ==========  =============  ===========  ===============  =========
DC + 100 MHz -20.3 dBFS  matched     0, 0, 0        0            -89.9, -107.0    -72.9
DC + 100 MHz -20.3 dBFS  mismatched  -19, +14, -8   27           -81.4, -88.3     -39.6
DC + noise 128 rms       matched     -10, -11, -8   68           -51.3, -61.2     -38.8
DC + noise 128 rms       mismatched  0, +1, -1      53           -51.0, -51.4     -37.0
=======================  ==========  =============  ===========  ===============  =========

With the small tone the matched offsets stayed at 0 and the mismatched ones
settled with no common drift. Because the taps hardly move at this level, the
offsets take up the gain error at DC as well as the converter offsets, and the
converter values give -20, +14 and -8 for the two together. The phase 1 taps
moved by 1 code each (tap sum 1021), which accounts for the difference on
phase 1. With noise the taps drift (sections 10.2 and 10.3) and the offsets
follow them. On the matched front end the tap sums of phases 1 to 3 ended at
1049, 1045 and 1044, and offsets of -8 to -11 roughly cancel that gain on 400
output LSB of DC. The common move there comes from the taps, not from the
offset loop. On the mismatched front end the tap sums ended at 985, 1057 and
1014, and the offsets at 0, +1 and -1 leave both offset spurs near -51 dBFS,
no better than at the start.

10.5 Full-scale tones above 600 MHz
-----------------------------------

On the first pass from the identity taps, the stored 10-bit error field
saturated in 56% to 58% of the words for the full-scale 1.1 GHz tone and in
84% for the 2.3 GHz tone (0% at 600 MHz, and 10% to 20% for 128 LSB rms
noise). This is finding DR-4 of the plan review. The gradient recomputes the
error at full width from the stored corrected samples, so the clipping does
not bias it. At step 8 the full-scale 1.1 GHz tone keeps the identity taps on
matched converters and takes the image of the mismatched front end from -38.2
to -49.5 dBc.

To find the tones that the tap loop cannot correct, full-scale tones from 100
MHz to 2.45 GHz in steps of 50 MHz (without 1250 MHz, which is locked) were
run for 1000 passes each. The table below gives the image of the mismatched
front end before and after at steps 6 to 10. The last two columns give the
image and the largest tap move of the matched front end at step 8. The sweep
uses its own noise seeds, so its figures differ by a few dB from those of the
same tones in section 10.3.

========  ======  ======  ======  ======  ======  =======  =======  ========
Tone MHz  Before  Step 6  Step 7  Step 8  Step 9  Step 10  Matched  Tap move
========  ======  ======  ======  ======  ======  =======  =======  ========
100       -39.0   -62.2   -59.8   -53.7   -45.3   -40.4    -92.6    0
150       -39.0   -62.0   -59.3   -54.2   -45.1   -40.4    -86.7    0
200       -39.0   -62.6   -59.4   -53.6   -45.8   -40.3    -100.0   0
250       -39.0   -59.7   -59.0   -53.3   -44.9   -40.4    -90.7    0
300       -38.9   -61.2   -58.0   -52.5   -44.8   -40.3    -96.2    0
350       -38.9   -64.4   -58.0   -52.7   -45.1   -40.3    -94.9    0
400       -38.9   -63.5   -58.2   -52.6   -45.2   -40.2    -94.7    0
450       -38.8   -67.2   -57.4   -52.0   -44.8   -40.0    -89.4    0
500       -38.8   -58.3   -56.8   -51.7   -44.9   -39.8    -89.9    0
550       -38.8   -57.8   -71.8   -58.2   -46.7   -40.1    -86.0    0
600       -38.7   -54.5   -63.1   -59.1   -47.9   -40.5    -87.4    26
650       -38.7   -59.4   -65.9   -67.0   -48.9   -40.2    -74.6    1
700       -38.7   -60.9   -65.1   -63.6   -47.1   -39.9    -93.5    0
750       -38.6   -51.2   -50.8   -49.9   -44.2   -39.0    -88.8    0
800       -38.6   -64.9   -63.7   -51.6   -44.6   -39.3    -95.2    0
850       -38.5   -63.9   -67.2   -54.9   -45.4   -39.4    -93.5    0
900       -38.4   -61.9   -60.9   -52.0   -45.1   -39.1    -90.8    0
950       -38.4   -62.5   -56.1   -50.1   -44.2   -38.9    -88.4    0
1000      -38.3   -52.6   -48.7   -48.3   -42.7   -38.3    -92.5    0
1050      -38.2   -57.7   -61.8   -51.5   -45.8   -39.3    -92.1    0
1100      -38.2   -65.1   -57.6   -49.8   -44.5   -38.9    -94.3    0
1150      -38.1   -55.3   -59.2   -61.8   -49.0   -40.9    -64.4    200
1200      -38.0   -45.8   -53.9   -55.3   -46.5   -45.4    -57.6    2
1300      -37.8   -49.5   -57.4   -55.7   -46.6   -45.2    -62.2    46
1350      -37.8   -48.9   -54.0   -48.9   -42.5   -43.0    -48.7    355
1400      -37.7   -62.6   -51.7   -47.6   -45.2   -39.6    -89.5    0
1450      -37.6   -59.3   -52.2   -48.3   -48.3   -40.6    -72.2    15
1500      -37.6   -32.9   -44.2   -43.7   -45.3   -39.9    -70.6    1
1550      -37.5   -10.6   -10.6   -10.6   -45.2   -39.9    -87.6    0
1600      -37.4   -31.2   -31.0   -34.4   -48.3   -40.8    -94.0    0
1650      -37.3   -30.9   -30.5   -32.9   -53.9   -41.8    -1.6     2047
1700      -37.2   -29.9   -29.9   -29.8   -47.9   -40.8    -91.4    0
1750      -37.1   -29.4   -29.3   -29.4   -43.9   -40.8    -64.2    1
1800      -37.0   -29.1   -29.0   -28.8   -28.5   -28.3    -25.9    2610
1850      -37.0   -28.9   -28.7   -28.7   -28.5   -24.1    -10.5    2803
1900      -36.9   -28.0   -28.1   -28.3   -28.4   -16.8    -12.6    2984
1950      -36.8   -22.4   -22.4   -22.4   -22.4   -22.5    -33.0    3072
2000      -36.7   -19.0   -19.0   -19.0   -19.1   -31.4    -23.2    3072
2050      -36.6   -18.1   -18.2   -18.2   -18.2   -31.1    -90.6    0
2100      -36.5   -20.7   -20.7   -20.7   -20.8   -20.9    -20.6    3072
2150      -36.4   -20.2   -20.1   -20.1   -20.0   -20.1    -20.1    3072
2200      -36.3   -19.4   -19.5   -19.6   -19.6   -19.7    -90.0    0
2250      -36.2   -18.6   -18.6   -18.7   -18.8   -18.7    -90.0    0
2300      -36.1   -19.0   -19.1   -19.1   -19.1   -19.2    -19.2    3072
2350      -36.1   -18.8   -18.9   -19.0   -19.0   -19.0    -91.9    0
2400      -36.0   -18.8   -18.9   -18.9   -19.0   -18.9    +48.0    1570
2450      -35.9   -18.8   -18.8   -18.9   -18.9   -18.9    +39.3    1671
========  ======  ======  ======  ======  ======  =======  =======  ========

The image of the mismatched front end grows instead of shrinking in one band,
listed below for each step as the tones that ended worse than they started.

====  ================  ==================
Step  Band (GHz)        Image after (dBc)
====  ================  ==================
6     1.5 to 2.45       -32.9 to -10.6
7     1.55 to 2.45      -31.0 to -10.6
8     1.55 to 2.45      -34.4 to -10.6
9     1.8 to 2.45       -28.5 to -18.2
10    1.8 to 2.45       -31.4 to -16.8
====  ================  ==================

From 1.8 to 2.45 GHz the image grows at every step from 6 to 10, and steps 4
and 5 make every full-scale tone of section 10.3 worse except the 600 and 1100
MHz tones at step 5. The worst
mismatched figure is -10.6 dBc at 1.55 GHz for steps 6 to 8. At step 8 every
tone from 100 MHz to 1.5 GHz improves, to between -43.7 and -67.0 dBc, and
steps 9 and 10 also correct 1.55 to 1.75 GHz, to between -39.9 and -53.9 dBc.

On matched converters at step 8 the taps moved by 1570 codes or more at 1650
MHz and at 10 of the 14 tones from 1.8 to 2.45 GHz. At 2.4 and 2.45 GHz the
image then exceeds the tone (+48.0 and +39.3 dBc), and at 1650 MHz it reaches
-1.6 dBc. Elsewhere below 1.8 GHz they moved by 355 codes at 1350 MHz, 200 codes at 1150
MHz, 46 codes at 1300 MHz and 26 codes at 600 MHz, and by 15 codes or less
elsewhere.

10.6 Tones locked to the sample clock
-------------------------------------

A tone at fs/4 (1250 MHz) repeats every cycle and a tone at fs/2 (2500 MHz)
alternates, so either looks to the estimator like a phase mismatch. The table
below gives the results on the matched front end at step 8 after 300 passes.
The amplitude is that of the input tone, and the level that of the sampled
tone.

==========  =========  ============  ===========  ========  ===========================
Input       Amplitude  Level before  Level after  Passes    Taps, offsets
            (LSB)      (dBFS)        (dBFS)       skipped
==========  =========  ============  ===========  ========  ===========================
1250 MHz    495        -0.3          -8.1         300       outer taps at limit, o1 +64
1250 MHz    40         -22.2         -23.0        300       105 codes, o 0
1250 MHz    8          -36.1         -76.0        0         o -21, +19, +40
2500 MHz    495        -10.9         -10.9        300       unchanged
2500 MHz    40         -32.7         -32.7        300       unchanged
2500 MHz    8          -46.8         -80.9        0         o +19, 0, +19
==========  =========  ============  ===========  ========  ===========================

The skip rule protects a locked tone whose per-phase values differ from phase
0's by more than OFFSET_LIMIT (64 output LSB), and offset_skipped is then set
in every pass. A smaller locked tone is removed by the offset loop, by 34 to
40 dB. At fs/2 the tap sums are equal on every phase and the taps do not move.
At fs/4 they are not. The full-scale tone drives the outer taps of phases 1
and 3 to the limit, takes 7.8 dB off the tone and raises the fs/2 component
from -100.8 to -61.4 dBFS, although offset_skipped was set in every pass. The
40 LSB tone moves the centre taps of the same phases by 105 codes.

10.7 Timing skew
----------------

A three-tap filter can correct a sampling skew only to first order, with the
difference of its outer taps. One code on each outer tap moves the sample by
2^-9 sample, which is 0.39 ps at 5 GS/s. The skew-only front end isolates the
residual. The table below gives its image before the first pass and after
1000 passes at step 8.

==================  ======  =====  ========
Input               Before  After  Tap move
==================  ======  =====  ========
3 MHz -0.3 dBFS     -89.5   -86.1  0
100 MHz -0.3 dBFS   -66.6   -66.3  0
600 MHz -0.3 dBFS   -50.9   -64.1  7
1100 MHz -0.3 dBFS  -45.7   -56.2  6
2300 MHz -0.3 dBFS  -39.3   +2.4   3072
noise 128 rms       -39.3   -36.1  30
==================  ======  =====  ========

At 100 MHz no tap moves, so the skew image stays at -66 dBc. At 600 MHz and
1.1 GHz the taps move by up to 7 codes and the image falls by 13.2 and 10.5
dB. The 2.3 GHz tone diverges as
on the other front ends, and noise makes the probe image 3.2 dB worse.

The study also applied fixed taps to the same front end, with the outer taps
of each phase set to plus and minus half its skew in samples, rounded to whole
codes. They are +4/-4, -3/+3 and +1/-1 for phases 1 to 3, which correct 1.56,
-1.17 and +0.39 ps against 1.5, -1.0 and +0.5 ps. The table below gives the
image for selected tones of that sweep, with the identity taps and with the
fixed taps.

========  ========  ===========
Tone MHz  Identity  First-order
========  ========  ===========
100       -66.6     -80.0
200       -60.3     -81.6
400       -54.3     -79.2
600       -51.0     -76.5
800       -48.4     -66.3
1000      -46.5     -59.5
1100      -45.7     -57.6
1200      -44.9     -55.1
1400      -43.6     -51.2
1600      -42.5     -47.9
1800      -41.4     -45.2
2000      -40.5     -43.0
2200      -39.7     -41.0
2300      -39.3     -40.2
2400      -38.9     -39.3
2450      -38.7     -38.9
========  ========  ===========

Up to 600 MHz the first-order taps leave the skew image between -75.1 and
-82.5 dBc in the full sweep, 13 to 26 dB below the uncorrected one. Above that the residual grows with
frequency, to -57.6 dBc at 1.1 GHz and -47.9 dBc at 1.6 GHz, and from 2 GHz
up the fixed taps take 2.5 dB or less off an image of about -40 dBc. For the
mismatched front end this residual comes on top of the whole-code stall of
section 10.3.

10.8 Constants and open points
------------------------------

The tap update depends on LMS_STEP + GRAD_SHIFT and the offset update on
LMS_STEP + OFFSET_SHIFT. The constants of every run above are listed below.

=============  =====  ==========================================================
Constant       Value  Reason
=============  =====  ==========================================================
TAPS           3      design package, chosen from the first synthesis for size
GRAD_SHIFT     16     matched taps move 26 codes or less at step 8 up to 1.1 GHz
OFFSET_SHIFT   2      offsets converge exactly at step 8 only
LMS_STEP       8      reset value, the one step that suits both loops
=============  =====  ==========================================================

At step 8 the offsets converge exactly, the taps move by 26 codes or less on
matched converters for tones up to 1.1 GHz, and mismatched tones from 100 MHz
to 1.5 GHz come down to between -43.7 and -67.0 dBc. Step 7 corrects the four
mismatched tones of section 10.3 further but lets the taps drift on matched converters, and
steps 9 and 10 stop earlier and leave the offsets up to 3 LSB off.

These constants do not make the estimator converge in every case. The
following remain open at step 8. They are known misses of the present gradient
rule and of the three-tap filter, not fixed, and section 4.6 gives the rule
for operation.

- Full-scale tones from 1.55 to 2.45 GHz make the mismatched image grow, to
  between -34.4 and -10.6 dBc (section 10.5). From 1.8 GHz up it grows at
  every step from 6 to 10, and no step cures it. On matched converters many tones
  from 1.15 GHz up move the taps, by 1570 codes or more at 1650 MHz and at 10
  of 14 tones from 1.8 to 2.45 GHz, and at 2.4 and 2.45 GHz the image ends
  above the tone.
- White noise leaves some tap combinations without restoring force. On matched
  converters the taps of phases 1 and 3 leave identity at every step, and at
  step 8 the probe image grows from -54.1 dBc after 10 passes to -35.9 dBc
  after 300 and -3.1 dBc after 1000, faster than a random walk would. On
  mismatched converters noise improves the image by at most 3.7 dB.
- Updates are whole codes with no fractional bits kept, so the loops stall
  short of the target. Full-scale tones up to 1.1 GHz stop at -49.5 to -60.4
  dBc, and inputs at -20.3 dBFS move no tap at all, which leaves their image
  at -36 to -39 dBc.
- Three taps correct a skew through a first-order delay only. With the
  rounded first-order taps the skew of the modelled front end still leaves an
  image of -57.6 dBc at 1.1 GHz and -47.9 dBc at 1.6 GHz, and from 2 GHz up
  the image of about -40 dBc is hardly reduced (section 10.7). At 100 MHz the
  estimator does not correct the skew at all (-66.3 dBc).
- A full-scale tone at fs/4 drives the outer taps to the limit although
  offset_skipped is set in every pass (section 10.6).
- Full-scale tones near 1.1 GHz move the offsets by up to 16 LSB on matched
  converters and leave an fs/4 spur of about -51 dBFS (sections 10.2 and
  10.4).
