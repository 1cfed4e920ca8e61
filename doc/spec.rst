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

A coefficient set word holds the ``TAPS`` taps of one phase, the integer part
of tap ``j`` at bits ``[12j+11:12j]``, and the tap fractions of the estimator
above them (section 4.4).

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
is waiting. It latches SET_SELECT as the set that it updates, and LMS_STEP
(step and snapshots) for its update, so a write of LMS_STEP during a pass
takes effect with the next pass. OFFSET_LIMIT is not latched, and a write that
reaches the smp_clk side during the last GRADIENT of a pass applies to that
update or to the next.

Each of the K snapshots goes through the two states below, and the last one
also issues the update.

=========  =======================================================  ===========
State      Work                                                     Cycles
=========  =======================================================  ===========
FILL       store 256 consecutive eligible cycles, address 0 to 255  256 or more
GRADIENT   read the snapshot back and add to the sums, then, after  302 from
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
pass, or the first fill of the next pass, can store cycles from ``m_f + 302``
on. After the K-th fill the new taps and offsets apply exactly from the
corrected samples of cycle ``m_f + 302``, and every earlier cycle is filtered
with the old ones, so every snapshot of a pass sees the same taps. A pass
starts at the smp_clk edge after its conditions are met. When it starts from
idle (after lms_enable rises, after an abort or after a cancelled pass) or
with another set than the pass before, its first fill stores from the first
eligible cycle captured after that edge, which the filter has processed with
the pass's set.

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
section 3.1, and the fraction ``f`` is a signed 9-bit number (-256 to 255)
in the spare bits of the set word, so the tap value is ``T = 512 c + f``. The
filter uses the integer part only, which is therefore the tap value rounded to
the nearest code. A set loaded with zero fractions starts every tap in the
middle of its code, so steps smaller than half a code in either direction
leave the filter alone. The set word is laid out as listed below.

=========  ====  ==================================================
Bits       Size  Content
=========  ====  ==================================================
[11:0]     12    integer part of tap 0
[23:12]    12    integer part of tap 1 (the centre tap)
[35:24]    12    integer part of tap 2
[44:36]    9     fraction of tap 0, signed
[53:45]    9     fraction of tap 1, signed
[62:54]    9     fraction of tap 2, signed
[63]       1     0, written 0 by every update and by the ring
=========  ====  ==================================================

The fractions take 27 of the 28 spare bits, so revision 2.0 supports TAPS = 3
only.

The steps are normalised by leading ones. ``lead(v)`` is the position of the
highest 1 of a positive ``v`` (``floor(log2 v)``) and 0 for ``v = 0``.
``clamp21(v)`` clamps ``v`` to ``-(2^20 - 1) .. 2^20 - 1``, and ``satT(v)``
clamps a tap value to ``-2^20 - 256 .. 2^20 - 257``, the values with ``c =
-2048, f = -256`` and ``c = 2047, f = 255``. ``s = max(step, 2)`` and ``k =
min(snapshots, 4)`` come from the LMS_STEP value that the pass latched. The
update of phase ``p = 1..3`` is:

.. code-block:: text

   Lp  = lead(P[0])
   gs  = max(Lp + s - GAIN_SHIFT, 0)
   ug  = clamp21(rne(P[p] - P[0], gs))                gain step, 2^-9 code

   Ld  = lead(D[p])
   ts  = max(Ld + s - TIMING_SHIFT, 0)
   ut  = clamp21(rne(A[p], ts))   if Ld >= Lp - DIFF_CAP
   ut  = 0                        otherwise           timing step, 2^-9 code

   T[1] <= satT(T[1] - ug)
   T[0] <= satT(T[0] + ut)
   T[2] <= satT(T[2] - ut)

   dm  = M[p] - M[0]
   if |dm >>> (8 + k)| <= OFFSET_LIMIT:
       Q_p <= clamp(Q_p - rne(dm, k + s + OFFSET_SHIFT), -64 OFFSET_LIMIT, 64 OFFSET_LIMIT)

GAIN_SHIFT (18), TIMING_SHIFT (19), DIFF_CAP (5), OFFSET_SHIFT (1) and
STEP_MIN (2) are constants of the design package, and section 10 gives the
runs that set them. ``(P[p] - P[0]) / 2^Lp`` is between one and
two times the relative power difference, which is twice the gain error, so
``ug`` removes between ``2^-s`` and ``2^(1-s)`` of the gain error per update.
Steps of 0 and 1 are used as 2, because a loop that removes half or more of
its error per update from one estimate overshoots and diverges.
``A[p] / D[p]`` is the change of the outer-tap pair that cancels the phase's
timing error at the input's frequency. The timing errors of neighbouring
phases share the differences ``d(n)``, so the three timing loops are coupled
and their slowest mode converges at about 0.3 of the nominal share per
update. A[p] also holds a term in the gain difference of the two neighbours
of phase ``p`` times the lag-one correlation, which moves the outer taps
while the gain loops settle and vanishes when they have. D falls towards DC
and towards fs/2. Where its leading one lies more than DIFF_CAP places below
that of P[0], the ratio rests on too little signal, so the timing step is
held at 0. This holds it for every D below 1/64 of P[0] and for none above
1/32, which for a tone (D = 4 sin^2(w) P) is within about 50 to 70 MHz of
DC or of fs/2, and DC itself. The outer taps move as an
antisymmetric pair and their sum, the symmetric part that a bandwidth
correction loaded over the ring sets, is left alone.

The offset of each phase 1 to 3 is held as ``Q_p``, in 1/64 output LSB
(OFFSET_FRAC_W = 6 fraction bits), which resets to 0. The filter uses ``o_p =
(Q_p + 32) >>> 6``, the offset rounded to the nearest output LSB, so a small
step either way from a whole value leaves the filter alone. The offset step removes ``2^(1-s)`` of the mean difference per update
(``dm`` over ``2^(8+k)`` is the mean difference in output LSB, since each
snapshot adds 254 samples), so the spread of one pass's mean reaches the
offset only at that share. The skip check rounds the mean difference towards minus infinity, so for
OFFSET_LIMIT = L an update is made exactly when ``-L 2^(8+k) <= dm < (L+1)
2^(8+k)``, a window that is one output LSB wider on the positive side. A pass
whose mean difference of a phase is outside the check leaves that phase's
offset alone and sets the status flag offset_skipped, because an input tone
locked to a quarter or half of the sample rate looks like an offset. Phase
0's offset (OFFSET0) anchors the common offset. The status words give the
integer parts ``o_p``.

The taps of all three phases are written in one cycle: the coefficient memory
of each phase is read at edge N, the step is added, and the word is written
at edge N+1. The steps are formed before the read, so the read, add and
write-back stay in one cycle. The adder works on ``T + 256``, whose low nine
bits are the fraction field with its top bit inverted, so the signed fraction
costs two inverters. Each tap's integer sum is formed twice, for both carries
out of the 9-bit fraction sum, and the carry only selects one of them. The
13-bit integer sum cannot wrap, so it is out of range exactly when its two
top bits differ, and its sign bit then selects 0x7ff with fraction 0x0ff or
0x800 with fraction 0x100. The word goes to the memory's write data through one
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
GRADIENT to end, which is at most 302 smp_clk cycles, and then cancels the
pass in the same way unless that GRADIENT was the pass's last. An abort also
ends the GRADIENT, and a waiting request is served then. The pass count
in the status word counts updates and wraps from 65535 to 0. No flag marks
a cancelled pass, so a host that reaches a coefficient or snapshot memory
more often than once a pass (K x 558 smp_clk cycles or more) stops the
adaptation, which only pass_count shows.

The update is issued at edge ``N = E(m_f + 302)`` only if the pass is not
broken in that cycle, so a change of SET_SELECT or coef_enable that reaches the
smp_clk side in the cycle before edge N aborts the pass without a read or a
write. A change that arrives one cycle later leaves the update's read and write
as they are. The filter taps then take the written word only if SET_SELECT
still names the pass's set, and the reload read of the new set follows at edge
N+2, after the write. A change that reaches the smp_clk side after edge N sets
no flag for that pass, and the next pass takes it when it starts.

A ring write of a set word writes bits 62:0, so it sets the fractions as
well as the integer taps, and the FIR tap registers of the active set take the
integer parts. A host that writes only the integer taps, with zeros above bit
35, starts every tap in the middle of its code. A ring read returns the whole
word with the fractions, and bit 63 reads as 0.

4.6 Limitations
---------------

A tone at a multiple of fs/8 (fs/4 included) makes the per-phase statistics
differ as a mismatch would, so the estimator cannot tell the two apart and
must be frozen (lms_enable = 0) while such a tone is present. At DC the
gain and the offset of a phase change the mean alike, so the estimator must
be frozen for a DC input too (the study has no DC case). Second-order
statistics at lags of one sample give three conditions per phase for gain and
timing, so a bandwidth mismatch is measured by the host and loaded as a set,
and the estimator tracks gain, timing and offset around it.

The limits below were measured by the LMS study (section 10.9):

- The gain loops wander on noise. At the reset step the matched taps moved by
  up to 8 codes on noise of 128 LSB rms over five noise seeds, which holds
  the image of a 100 MHz tone after such training between about -52 and -68
  dBc on any converters.
- Three taps correct a skew through a first-order delay only. On broadband
  input the outer pair settles at the least-squares delay of the whole band,
  about twice what a tone near DC needs, so the image of a low tone can grow
  (by 5.5 dB at 100 MHz for a 5 ps skew of one phase) while that of a high
  tone falls.
- A single tone trains the outer taps for its own frequency. After a
  full-scale 2400 MHz tone the image of a 1100 MHz tone was -21.9 dBc on the
  mismatched front end.
- The timing step is held where D[p] lies more than DIFF_CAP places below
  P[0] by the leading ones, which is tones within about 50 to 70 MHz of DC and of
  fs/2, so a skew is not corrected there (-43.9 dBc at 2450 MHz).
- A[p] reads a gain difference between the neighbours of phase p as a timing
  error, so at low frequencies the outer taps swing while the gain loops
  settle (by up to 94 codes below a few hundred MHz) and come back once the
  gains match. The image converges, but not monotonically.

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

The crossing lies at stream time ``n - f/256``. A change of level, hysteresis
or slope can fire a crossing whose sample ``a`` is already at or past the new
level. Its fraction is then free. The divide is a restoring division. Its five
upper bits, which address the phase table, are ready two cycles after the
search, and the three lower bits finish on the record path.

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

The smp_clk side finds the tb_clk phase by sampling a tb_clk toggle register on
a timed path. Records are delivered for every period that starts two tb_clk
periods or more after both domains have left reset (the third edge of each
clock after its release). Records of earlier periods may be lost, never wrong.
Until the smp_clk side has found the tb_clk phase after tb_rst_n, it accepts
crossings on the old period grid. While tb_rst_n is asserted trig_* is 0.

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
unchanged if there were none since reset). Crossings accepted while
resample_enable is 0 leave the taps alone. When it rises, the output uses the
taps of the last switch, or ``z = y`` if there was none since reset. Parity is
checked on the read of every accepted crossing, with resample_enable 0 or 1. A
parity error on a table read sets the sticky status flag parity_error, and the
entry is used as read. A ring read returns the entry as stored and sets no
flag.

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
release on the third, both on a clock edge, so the first capture that the logic
takes is the one at the fourth edge after release. The registers of the domain
take their reset values at the third edge after assertion. Until that edge the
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

The core is a rectangle of about 2.5:1 (2.4 to 2.6), long from west to east,
sized so that the synthesized standard cells and the macros fill 53% +- 2 of
it. Release 2.1 has 7,909.9 um2 of cells and 2,442.9 um2 of macros, which at
53% need 19,534 um2, or about 221.0 x 88.4 um at 2.5:1. The core is rounded
to the site (0.054 um) and the row (0.27 um) only, and a margin of 2.16 um
surrounds it. Samples enter on the west edge and leave on the east edge.
The trigger record and the smp_clk and tb_clk roots use the north edge, the
ring and scan the south edge. Signals route on M2 to M7, and M1 carries cell
pins and rails only.

The outline of release 2.1 is given below.

=========================  ===========================  ==============
Figure                     Value                        Area (um2)
=========================  ===========================  ==============
Core                       4,093 sites by 327 rows,     19,514.0
                           221.022 x 88.290 um
Core origin                (2.160, 2.160) um
Die                        225.342 x 92.610 um          20,868.9
Aspect of the core         2.503
Utilization                53.05% (cells and macros
                           over the core, taps
                           excluded)
=========================  ===========================  ==============

Release 2.0 had the core of release 1.0, 226.098 x 90.450 um, at 50.6%.

9.2 Regions
-----------

From west to east: the capture register at the west edge; the four FIRs, with
their coefficient macros in a row along the north edge above them; the LMS,
with the four snapshot macros in a row along the south edge east of the FIRs;
the trigger at the north edge by the trig_* pins, with the phase table beside
it; the resampler in the middle of the east half; and the output register at
the east edge. The ring node sits at the south edge by its pins. The macros'
signal pins are on M4 on their west edge, so macros are placed R0 or MY with
that edge towards their logic and a channel of at least 10 um. A halo of
2 um keeps cells off every macro edge.

The macros of release 2.1 are placed as listed below (lower-left corners
from the die origin). The coefficient row sits against the north edge of
the core with 24 um between sets 0 and 1, whose pins face each other, and
channels of 12 um west of set 2 and 18 um west of set 3, whose write-back
logic lies east of it by the snapshots. The snapshot row sits on the south
edge of the core with 10.308 um channels west of snapshots 1 to 3. The
phase table stands at the north edge over snapshot 2.

======================================  ==================  ======  ================  =============
Instance                                Macro               Orient  Lower left (um)   Channel (um)
======================================  ==================  ======  ================  =============
u_coef0.u_mem.u_ram                     fakeregfile_64x64   MY      17.987, 62.352    24.000 east
u_coef1.u_mem.u_ram                     fakeregfile_64x64   R0      50.347, 62.352    24.000 west
u_coef2.u_mem.u_ram                     fakeregfile_64x64   R0      70.707, 62.352    12.000 west
u_coef3.u_mem.u_ram                     fakeregfile_64x64   R0      97.067, 62.352    18.000 west
u_lms.g_snapshot[0].u_snapshot.u_ram    fakeram7_256x32     R0      115.904, 2.160    113.744 west
u_lms.g_snapshot[1].u_snapshot.u_ram    fakeram7_256x32     R0      134.572, 2.160    10.308 west
u_lms.g_snapshot[2].u_snapshot.u_ram    fakeram7_256x32     R0      153.240, 2.160    10.308 west
u_lms.g_snapshot[3].u_snapshot.u_ram    fakeram7_256x32     R0      171.908, 2.160    10.308 west
u_resampler.u_table.u_ram               fakeregfile_32x46   R0      155.479, 73.584   50.052 west
======================================  ==================  ======  ================  =============

The width that release 2.1 gives up against release 2.0 (5.076 um) comes
from the channels of snapshots 1 to 3, where the placement and congestion
maps of release 2.0 show the least demand. The height (2.160 um) comes out
of every column.

9.3 Power grid
--------------

M1 and M2 carry the follow-pin rails, M5 vertical and M6 horizontal straps, and
M7 vertical straps that are the block's VDD and VSS pins. The straps below
keep their pitch and their offset from the core's lower-left corner whatever
the outline, and end where the core ends, so the core is never rounded to a
strap pitch. Each strap of the table is the VSS strap of a pair, and its VDD
strap lies east or north of it at the pitch of the pair (0.192, 0.384 and
0.960 um).

=====  ==========  ==========  ===========  ==================
Layer  Direction   Width (um)  Pitch (um)   First centre (um)
=====  ==========  ==========  ===========  ==================
M5     vertical    0.120       5.40         0.300
M6     horizontal  0.288       5.40         0.513
M7     vertical    0.544       10.80        2.000
=====  ==========  ==========  ===========  ==================

M5 straps at a pitch of 2.16 um over each macro reach its M4 supply pins.
The static drop is planned at 2% against the 3% limit, with 3.0 mW for each
64x64 coefficient macro, 1.2 mW for each snapshot macro and 0.3 mW for the
phase table.

9.4 Clock trees
---------------

The smp_clk tree is balanced over all registers and macro clock pins, the
macro pins hung on the register tree. Port budgets count from the mean clock
arrival at the registers, and registers on port paths stay within 40 ps of it
at every corner, the sign-off limit of 5% of the smp_clk period.
Useful skew is used only between two different clock pins, and every sink
stays within 350 ps of insertion delay. The coefficient update loop starts at
the read clock pin of a coefficient macro, passes the saturating subtraction
and ends at the write data of the same macro, and the read data also feeds
the filter taps. The read clocks of coefficient sets 1 to 3 are therefore
scheduled early, each by a buffer of its own driven from higher up its
branch. Each offset is sized from its loop's routed slack, the worse of the
write data and the filter taps, bounded by the read address slack and
120 ps, and the tree places it within about 5 ps of the schedule. Set 0
never adapts, so its read clock stays balanced. The offset sinks are listed
in constraints/skew_schedule.csv, at most 120 ps from the mean.

Every coefficient write clock pin is driven by its own write gate through
one buffer, and must arrive between the balanced mean and 30 ps after it, at
SS and at FF. An earlier write clock would shorten the loop, and one later
than about 47 ps after the mean would break the 80 ps skew limit. Loops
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

The scan stage sets each chain's members and its runs of clock trees. After
global placement each run is ordered again by placed location
(flow/scan_order.tcl), so that the scan input of each register's successor
lies beside that register's functional loads rather than beside the register
alone. The order keeps the members, the runs, the latches and the port order
of every chain, and the buffers that timing-driven placement put on the
register outputs stay in place. The run record runs/scan_order.rst gives the figures on release-1's
placement.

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
estimator on a modelled front end and measures what the estimator does to the
corrected stream. It calls the model's ``lms_accumulate`` once for each
snapshot and ``lms_update`` once for each update, so the study runs the rule
of sections 4.2 to 4.4 exactly. Every figure of revision 2.0 in this section
comes from a run of the commands below, made from the project root with the
design package as it stands (TAPS = 3, GAIN_SHIFT = 18, TIMING_SHIFT = 19,
DIFF_CAP = 5, OFFSET_SHIFT = 1, UPDATE_DELAY = 302, LMS_STEP reset step 7
and snapshots 4, so K = 16). Figures marked release 1.0 come from the study
of release 1.0 (whole-code updates at step 8, one snapshot per pass) and are
given for comparison only. The build takes about 80 s. Verilator does not
create the parent folders of ``--Mdir``, so the folder is made first.

.. code-block:: text

   mkdir -p build/study3/obj
   verilator --binary --timing -Wno-fatal -CFLAGS -O2 \
       --Mdir build/study3/obj \
       rtl/dorsten_pkg.sv model/dorsten_model_pkg.sv model/lms_study.sv \
       --top-module lms_study

The executable ``build/study3/obj/Vlms_study`` takes the plusargs listed
below, so that groups of cases can run side by side. Each case is seeded from
its own frequency and level, so a split sweep gives the same figures as a
whole one.

=================  ========================================  ====================
Plusarg            Selects                                   Default
=================  ========================================  ====================
+group=            sweep, noise or eighth                    sweep
+front=            matched, mismatched, skew or phase1       matched
+levels=           sweep levels, sum of 1 (-0.3 dBFS),       3
                   2 (-20.3 dBFS) and 4 (-6.0 dBFS)
+first=, +last=    sweep range in MHz                        100, 2450
+fstep=            sweep step in MHz                         50
+step=             LMS_STEP.step                             reset value (7)
+snapshots=        LMS_STEP.snapshots                        reset value (4)
+updates=          updates per case                          1000
+preset=           signed fraction loaded into every tap of  0
                   phases 1 to 3, in 2^-9 code (-256 to
                   255)
+trace=            print taps and offsets after each of the  0
                   first N updates
+seed=             offset added to every case's seed         0
=================  ========================================  ====================

The runs of revision 2.0 are the twelve commands below, each writing a log of
its own. Each takes one to two minutes, and the twelve took about 3 minutes
run five at a time.

.. code-block:: text

   S=build/study3/obj/Vlms_study
   $S +group=sweep +front=matched    +levels=3 +first=100  +last=1200
   $S +group=sweep +front=matched    +levels=3 +first=1250 +last=2450
   $S +group=sweep +front=mismatched +levels=7 +first=100  +last=1200
   $S +group=sweep +front=mismatched +levels=7 +first=1250 +last=2450
   $S +group=sweep +front=skew       +levels=3 +first=100  +last=1200
   $S +group=sweep +front=skew       +levels=3 +first=1250 +last=2450
   $S +group=eighth +front=matched    +levels=3
   $S +group=eighth +front=mismatched +levels=3
   $S +group=noise +front=matched
   $S +group=noise +front=mismatched
   $S +group=noise +front=skew
   $S +group=noise +front=phase1

Each case prints one ``CASE`` line (image before and after, image after 10,
30, 100 and 300 updates, largest move of each phase's taps, largest offset,
final offsets), and lines with the probe images, the final taps with their
fractions and the largest magnitude of each sum.

10.1 Front end and measurement
------------------------------

Each sample is the input at its sub-converter's sampling instant, scaled by
that converter's gain, shifted by its offset, given 0.3 LSB rms of Gaussian
noise, rounded to 10 bits and clipped with its overrange flag. The matched
front end has gain 1, no offset and no skew on every phase. The mismatched
front end is listed below. The skew-only front end has the skews of the
mismatched one with gain 1 and no offset. The phase-1 front end has a skew of
+5 ps on phase 1 alone, gain 1 and no offset.

=====  ======  ===============  =========
Phase  Gain    Offset (in LSB)  Skew (ps)
=====  ======  ===============  =========
0      1.000   0                0
1      1.020   +3               +1.5
2      0.985   -2               -1.0
3      1.010   +1               +0.5
=====  ======  ===============  =========

The inputs are tones of 495 input LSB (-0.3 dBFS), 256.6 LSB (-6.0 dBFS) or
49.5 LSB (-20.3 dBFS), and noise built from 64 tones of random frequency and
phase at 128 or 12.8 LSB rms. The sweeps run from 100 MHz to 2.45 GHz in
steps of 50 MHz. Tones nearer than 20 MHz to a multiple of fs/8 (625 MHz) are
left out of the sweeps and of the noise, which in the sweep removes 1250 MHz
only. The eighth group holds the tones exactly 20 MHz from a multiple of fs/8
(605, 645, 1230, 1270, 1855 and 1895 MHz).

Every case starts from the identity taps with zero fractions, so that every tap
lies in the middle of its code, with OFFSET0 = 0, OFFSET_LIMIT = 64 and every
Q_p at 0, and runs 1000 updates. Each update follows section 4.2 exactly: K
fills of 256 consecutive eligible cycles, each starting at m_f + 302 of the one
before, and new taps and offsets from cycle m_f + 302 of the K-th fill.

Spurs are measured on 16384 corrected samples with a four-term Blackman-Harris
window. The image is the largest of the components at fs/4 - f, fs/4 + f and
fs/2 - f, in dB below the tone. Taps trained on noise are judged with probe
tones of 495 LSB at 100, 1100 and 2300 MHz through the same converters, and the
100 MHz probe is the figure that the targets use. The measurement floor is
about -90 dBc for a full-scale tone and -70 dBc for a tone at -20.3 dBFS. The
tap move is the largest distance of any integer tap of phases 1 to 3 from its
starting value at any update of the run, in codes. The offset is the largest
magnitude of any offset o_1 to o_3 that the filter used (Q_p rounded to whole
LSB, section 4.4) at any update, in output LSB.

10.2 Targets
------------

The targets of revision 2.0 and the results against them are given below.
The column "first setting" is the rule of section 4.4 with the constants first
proposed for it (step 5, K = 4, UPDATE_DELAY = 300, DIFF_CAP = 6) and every
tap at the bottom of its code (``+preset=-256``), run with the same commands
(section 10.9, row 0). Every target is met.

==================================  ======  ===================  ===================  ===============
Target                              Limit   Revision 2.0         First setting        Release 1.0
==================================  ======  ===================  ===================  ===============
matched, tap move, tones (codes)    8       1 (-0.3 dBFS),       16 (-0.3 dBFS),      3072
                                            5 (-20.3 dBFS)       31 (-20.3 dBFS)
matched, tap move, noise (codes)    8       5 (128 rms),         16 (128 rms),        348
                                            1 (12.8 rms)         13 (12.8 rms)
matched, offsets (LSB)              2       1                    10                   64
mismatched, image change (dB)       +1      -3.0 at worst        -13.7 at worst       +26.9
                                                                 (full scale only)    (1.55 GHz)
mismatched, tones to 1.1 GHz (dBc)  -50     -64.6 at worst       -52.7 at worst       -48.3
mismatched, noise (dBc)             -50     -60.3 (128 rms),     -50.9 (128 rms),     -39.9 (128 rms,
                                            -68.8 (12.8 rms)     -53.6 (12.8 rms)     worst probe)
==================================  ======  ===================  ===================  ===============

The tones to 1.1 GHz are at full scale, and noise is judged by the 100 MHz
probe. The noise figures are for the seed of the commands above. Over five
seeds (``+seed=0``, 1000, 2000, 3000 and 4000) the matched taps moved by up
to 8 codes at 128 rms (seed 4000) and 4 codes at 12.8 rms (section 10.8), and
with ``+seed=1000`` the mismatched noise ended at -59.6 and -60.3 dBc. The
seed runs are the noise commands of the matched and mismatched front ends
with ``+seed=`` added.

10.3 Matched converters
-----------------------

With matched converters every tap should stay at its identity value and every
offset at 0 (Dorsten-ACQ plan review, finding DR-1). The table below gives
the largest tap move and offset over 1000 updates for each group of inputs,
and the worst image after them. The runs are the matched sweep, eighth and
noise commands of this section's introduction.

=================================  =====  ========  ======  ===========  ============
Inputs                             Cases  Tap move  Offset  Worst image  Release 1.0
                                                            (dBc)        tap move
=================================  =====  ========  ======  ===========  ============
tones 100 to 2450 MHz, -0.3 dBFS   47     1         1       -71.6        3072
tones 100 to 2450 MHz, -20.3 dBFS  47     5         1       -58.6        0
tones 20 MHz from k fs/8, both     12     1         0       -67.9        13 (600 MHz)
noise 128 rms                      1      5         1       -61.8        348
noise 12.8 rms                     1      1         0       -91.9
=================================  =====  ========  ======  ===========  ============

On full-scale tones every integer tap moves by 0 or 1 code, which leaves the
image between -71.6 and -96.7 dBc (one code of gain on one phase alone gives
-72 dBc). At -20.3 dBFS the moves are 5 codes at 150, 250, 2250 and 2350 MHz
and 3 codes or less at every other tone, and the worst image, -58.6 dBc at
550 MHz, comes from moves of 2 codes on all three phases. Noise at 128 rms
moves the taps by up to 5 codes (4, 5 and 3 on phases 1 to 3), which puts the
100 MHz probe image at -61.8 dBc. No offset moved by more than 1 LSB in any
case.

10.4 Mismatched converters and signal level
-------------------------------------------

The mismatched sweep runs every tone at -0.3, -6.0 and -20.3 dBFS (review
finding R3-3). No case of the 141 ended with a larger image than it started
with: the smallest improvement is 3.0 dB, at 2450 MHz and -20.3 dBFS. The
table below gives the image before the first update and after 1000 for
selected tones, and release 1.0's figure for the full-scale tone at step 8.

========  ======  =========  =========  ==========  ===========
Tone MHz  Before  -0.3 dBFS  -6.0 dBFS  -20.3 dBFS  Release 1.0
========  ======  =========  =========  ==========  ===========
100       -39.0   -70.0      -66.4      -63.5       -53.7
300       -38.9   -75.7      -73.4      -74.7       -52.5
600       -38.7   -68.5      -68.4      -71.5       -59.1
900       -38.4   -65.6      -67.4      -62.7       -52.0
1100      -38.2   -65.1      -66.4      -60.1       -49.8
1600      -37.4   -65.5      -63.7      -66.9       -34.4
2000      -36.7   -67.8      -63.6      -63.3       -19.0
2300      -36.1   -72.4      -71.3      -70.7       -19.1
2400      -36.0   -69.5      -69.1      -69.3       -18.9
2450      -35.9   -43.9      -43.6      -39.0       -18.9
========  ======  =========  =========  ==========  ===========

From 100 MHz to 2.4 GHz every tone ends between -58.0 and -86.2 dBc at every
level, and the full-scale tones up to 1.1 GHz between -64.6 and -77.3 dBc. At
2450 MHz the difference power lies below the DIFF_CAP limit, so the timing
step is held at 0 and only gain and offset are corrected, which leaves -39.0
to -43.9 dBc. The offsets ended within 1 LSB of the -12, +8 and -4 that the
converter offsets need, and exactly there in 113 of the 141 cases. The image
of a full-scale 300 MHz tone is -40.2, -42.8, -46.5 and -58.0 dBc after 10,
30, 100 and 300 updates. After 300 updates 134 of the 141 cases are below -50
dBc, and 64 are within 3 dB of their final figure.

The table below gives the noise cases of the mismatched front end, with the
three probe images before and after.

==============  ===============  ===============  ===============  =========
Input           100 MHz probe    1100 MHz probe   2300 MHz probe   Tap move
==============  ===============  ===============  ===============  =========
noise 128 rms   -39.0 to -60.3   -38.2 to -52.8   -36.2 to -40.8   23
noise 12.8 rms  -39.0 to -68.8   -38.2 to -56.3   -36.2 to -40.8   20
==============  ===============  ===============  ===============  =========

The 2300 MHz probe improves by 4.6 dB only, because three taps correct a skew
to first order (section 4.6).

10.5 Skew on one phase
----------------------

The phase-1 front end checks that the timing loops have full rank (review
finding R3-2): phases 2 and 3 must keep their outer taps. The table below
gives the final taps (integer and fraction, in codes) after 1000 updates on
noise, from the command ``+group=noise +front=phase1``.

==============  ==========================  ==========================  ==========================
Input           Phase 1                     Phase 2                     Phase 3
==============  ==========================  ==========================  ==========================
noise 128 rms   +23.55, 1021.40, -23.55     -1.25, 1021.04, +1.25       -1.41, 1022.12, +1.41
noise 12.8 rms  +24.37, 1024.77, -24.37     -2.66, 1024.28, +2.66       -2.48, 1024.20, +2.48
==============  ==========================  ==========================  ==========================

The antisymmetric part of the outer taps, (c[0] - c[2]) / 2, is +23.6 and
+24.4 codes on phase 1 and between -1.3 and -2.7 codes on phases 2 and 3. The
symmetric part of every phase stays at the 0 that was loaded.
The integer taps of phases 2 and 3 moved by at most 6 codes during the run,
as on matched converters. The probe images went from -61.8 to -56.3 dBc at
100 MHz, from -41.3 to -47.5 dBc at 1100 MHz and from -34.9 to -36.0 dBc at
2300 MHz (128 rms). On broadband noise the outer pair settles at the
least-squares delay of the whole band, about the skew itself (25.6 codes for
5 ps), which is twice what a 100 MHz tone needs, so the low-frequency image
grows while the high-frequency image falls (section 4.6).

10.6 Skew to 2.45 GHz
---------------------

The timing step is normalised by D[p], so the timing loop keeps its gain
towards fs/2 (review finding R3-4). The table below gives the skew-only front
end before and after 1000 updates, with the largest tap move, and release
1.0's figure at step 8 where its study ran the tone.

========  ======  =====  ====  ======  =====  ====  ===========
Tone      -0.3 dBFS            -20.3 dBFS           Release 1.0
--------  -------------------  -------------------  -----------
MHz       Before  After  Move  Before  After  Move  After
========  ======  =====  ====  ======  =====  ====  ===========
100       -66.4   -84.8  5     -65.6   -72.8  11    -66.3
150       -63.0   -81.4  5     -64.5   -68.7  8
250       -58.6   -77.7  4     -61.6   -59.9  5
600       -50.9   -66.2  5     -51.1   -66.5  4     -64.1
1100      -45.7   -67.6  6     -45.9   -64.2  5     -56.2
1600      -42.4   -68.1  9     -42.3   -64.5  9
2000      -40.5   -72.3  17    -40.4   -62.2  17
2300      -39.3   -71.1  44    -39.3   -67.6  43    +2.4
2400      -38.9   -69.5  88    -38.8   -71.8  86
2450      -38.7   -50.7  172   -38.7   -38.7  1
========  ======  =====  ====  ======  =====  ====  ===========

Every full-scale tone improves, by 12.0 to 38.8 dB. The outer taps grow
towards fs/2 as the first-order correction of a three-tap filter must (172
codes at 2450 MHz). At -20.3 dBFS only the 250 MHz tone ends above its start,
by 1.7 dB at -59.9 dBc, where the skew image starts within 10 dB of the
measurement floor and a tap move of 5 codes outweighs it. The skew-only front
end is not one of the mismatched targets. On noise the 100 MHz probe went
from -66.8 to -60.4 dBc (128 rms) and to -63.6 dBc (12.8 rms), while the 1100
MHz probe went from -45.7 to -55.3 and -50.5 dBc.

10.7 Tones near multiples of fs/8
---------------------------------

A tone 20 MHz from a multiple of fs/8 biases the per-phase statistics of each
snapshot by up to 4.4% of the power, with a sign that changes from snapshot
to snapshot (review finding R3-5). The 16 snapshots of an update average the
bias, and the table below gives the result from the eighth group.

========  =========================  =========================  ====================
Tone MHz  Matched -0.3 dBFS          Matched -20.3 dBFS         Mismatched -0.3 dBFS
          (move, offset, image)      (move, offset, image)      (before, after)
========  =========================  =========================  ====================
605       0, 0, -90.8                1, 0, -73.2                -38.7, -68.6
645       0, 0, -86.6                1, 0, -67.9                -38.7, -73.0
1230      0, 0, -88.8                1, 0, -74.8                -38.0, -79.5
1270      0, 0, -95.3                1, 0, -78.2                -37.9, -77.5
1855      0, 0, -97.5                1, 0, -70.3                -36.9, -69.0
1895      0, 0, -93.7                1, 0, -72.7                -36.9, -65.9
========  =========================  =========================  ====================

The matched taps move by 1 code or less and no offset moves, against 13 codes
for the 600 MHz tone in release 1.0.

10.8 Choice of constants
------------------------

The constants and reset values that the study set are listed below with the
run that set each.

====================  ======  ========================================  ========================================
Constant              Value   Run                                       Reason
====================  ======  ========================================  ========================================
LMS_SNAPSHOTS_RESET   4       matched noise, grid of step and K below   K = 16 holds noise to 8 codes
LMS_STEP_RESET        7       same grid, five noise seeds               8 codes at worst over five seeds
GAIN_SHIFT            18      not varied                                removes 2^-s to 2^(1-s) of the gain
                                                                        error
TIMING_SHIFT          19      not varied                                same share of the timing error
DIFF_CAP              5       2300 to 2450 MHz at 5, 6 and 7            at 6 a -20.3 dBFS tone at 2450 MHz
                                                                        moves matched taps by 17 codes
OFFSET_SHIFT          1       not varied                                offsets within 1 LSB of their target
UPDATE_DELAY          302     matched sweep at 300 and at 302           300 locks tones at multiples of fs/20
tap fraction          signed  matched sweep with ``+preset=-256``       a rounded-down integer part biases
                                                                        every tap by half a code
POWER_W               34      largest sums of every run, bound          exact for K = 16
ASYM_W                36      same                                      exact for K = 16
DIFF_POWER_W          36      same                                      exact for K = 16
MEAN_W                24      same                                      exact for K = 16
TAP_FRAC_W            9       not varied                                see below
====================  ======  ========================================  ========================================

The step and K were chosen on matched noise, which moves the taps most. The
table below gives the largest tap move over 1000 updates at 128 and 12.8 LSB
rms, from ``+group=noise +front=matched +step=S +snapshots=N``.

==========  ==========  ==========  ==========
Step        K = 4       K = 8       K = 16
==========  ==========  ==========  ==========
5           19, 8       12, 6       9, 4
6           14, 6       9, 4        7, 2
7           11, 4       7, 2        5, 1
==========  ==========  ==========  ==========

On this seed step 6 with K = 16 and step 7 with K = 8 or 16 keep the taps
within 8 codes. K = 16 is taken because the bias that a tone near a multiple
of fs/8 or a locked tone leaves in one update falls with K and not with the
step. The table below gives the same noise at K = 16 on five seeds (``+seed=``
0, 1000, 2000, 3000 and 4000), from which step 7 was taken, because step 6
moved the taps by 10 codes on one of them.

======  ==================  ==================
Step    128 rms             12.8 rms
======  ==================  ==================
6       7, 7, 4, 4, 10      2, 7, 4, 1, 2
7       5, 5, 3, 3, 8       1, 4, 2, 1, 1
======  ==================  ==================

Each update takes 16 snapshots of 557 smp_clk cycles, about 7.1 us, so 300
updates take about 2.1 ms and 1000 updates about 7.1 ms.

The snapshots of a pass start 255 + UPDATE_DELAY cycles apart. At 300 that is
555 cycles, a multiple of 5, so a tone whose samples of one phase repeat every
5 cycles (every multiple of fs/20: 250, 500, 750, 1000, 1500, 1750, 2000 and
2250 MHz) is seen at the same point in every snapshot, and the 16-snapshot sum
averages nothing. With UPDATE_DELAY = 300 and every other constant as above (a
binary built in build/study3_d300 as shown in section 10.9, with the matched
sweep commands), the matched sweep gave tap moves of up to 15 codes (-0.3 dBFS)
and 18 codes (-20.3 dBFS) at 250 MHz, offsets of up to 10 LSB at 1750 MHz and
full-scale images of -51.6 to -55.1 dBc at those tones. With 302 the spacing is
557 cycles, a prime, and those tones keep their taps within 1 code at full
scale and 5 codes at -20.3 dBFS, and their offsets within 1 LSB.

The tap fraction was first an unsigned number (0 to 511) and the filter took
the integer part of the tap value, which is the tap rounded down. A set
loaded with fractions of 0 then had every tap at the bottom of its code, and
a step of less than one code below the identity value made that tap one code
low, so the outer pair of a phase became (0, -1) or (-1, 0). This is a gain
error of one code at low frequency, and A[p] of the neighbouring phases reads
a gain difference g between its neighbours as a timing step of about g cos w
/ (4 sin^2 w), 16 times g at 100 MHz, so the outer taps of phases 1 and 3 run
away while the gain loops settle. The fraction is therefore signed and the
filter uses the tap value rounded to the nearest code (section 4.4), so that
a set loaded with zero fractions is centred and needs no loading rule. The
earlier arithmetic is the present one with every fraction loaded at -256,
which ``+preset=-256`` sets. The matched sweep with ``+preset=-256`` (the
matched sweep commands of this section with that plusarg added) gave a tap
move of 11 codes at 100 MHz and left 33 of the 47 full-scale tones above -70
dBc (median -65.7 dBc), against 1 code and no tone above -70 dBc (median
-90.9 dBc) with zero fractions.

The filter also uses each offset rounded to the nearest output LSB, ``o_p =
(Q_p + 32) >>> 6``. The twelve commands were first run with a model that
rounded the offsets down (``Q_p >>> 6``) and loaded unsigned fractions at
0x100, which gives the taps the same arithmetic as zero signed fractions. Its
tap moves were the same in every case but one (one code more), and its
matched offsets reached 1 LSB in 16 cases where the rounded offsets stay at 0
(the eighth group among them). Its final mismatched images lay between 7.7 dB
below and 16.5 dB above those of sections 10.4 and 10.7 case by case, with
every tone from 100 MHz to 2.4 GHz below -58.0 dBc as here.

DIFF_CAP was run at 5, 6 and 7 on the matched, mismatched and skew-only front
ends from 2300 to 2450 MHz, and the three values gave the same figures below
2450 MHz. At 2450 MHz and -20.3 dBFS the matched taps moved by 17 codes at 6
and 7 and by 2 codes at 5. At 5 the timing step is held at 2450 MHz, so the
mismatched image at full scale ends at -43.9 dBc against -65.0 dBc at 6 and
-78.1 dBc at 7, and the skew-only image at -20.3 dBFS stays at -38.7 dBc
against -64.3 dBc at 6. DIFF_CAP = 5 holds the timing step where the leading
one of D[p] lies more than five places below that of P[0], which holds it
for every D[p] below 1/64 of P[0] and for none above 1/32, or for tones
within about 50 to 70 MHz of DC and of fs/2. The runs at 6 and 7 used binaries built from a copy of the
design package with that one constant changed (``sed``) in build/study3_c6
and build/study3_c7, as shown in section 10.9, with the sweep commands of
this section limited by ``+first=2300 +last=2450``. The matched figures at 6
are those of row 3 in section 10.9.

The largest sums over every case of the runs of this section were 8.30 x 10^9
for P (33 bits), 3.76 x 10^8 for A (29 bits and sign), 3.28 x 10^10 for D (35
bits) and 76,882 for M (17 bits and sign). The widths of section 4.3 hold the
bounds for K = 16 (P up to 2048^2 x 254 x 16 = 1.70 x 10^10, D up to 4095^2 x
254 x 16 = 6.81 x 10^10), so no sum can overflow. With 9 fraction bits an
update of 1 fraction LSB is made while the error exceeds 2^(s-10) code, 1/8
code at step 7, so the loops do not stall above the integer resolution. The
study did not run fewer fraction bits, and TAP_FRAC_W stays at 9.

10.9 Attempts and open points
-----------------------------

The constants first proposed for the rule (step 5, K = 4, UPDATE_DELAY = 300,
DIFF_CAP = 6), with every tap at the bottom of its code, missed the matched
targets. The table below gives the worst matched figures after each change,
each change kept in the rows after it. Every row ran the matched sweep and
noise commands of this section, with the plusargs given and a binary built from
a copy of the design package with DIFF_CAP = 6 (rows 0 to 3) and UPDATE_DELAY =
300 (rows 0 to 2), in build/study3_c6d300 (rows 0 to 2) and build/study3_c6
(row 3). Such a binary is built as below (here for row 3). The binaries with
DIFF_CAP = 7 (build/study3_c7) and with UPDATE_DELAY = 300 alone
(build/study3_d300) of section 10.8 are built in the same way.

.. code-block:: text

   mkdir -p build/study3_c6/obj
   sed 's/DIFF_CAP      = 5;/DIFF_CAP      = 6;/' rtl/dorsten_pkg.sv \
       > build/study3_c6/dorsten_pkg.sv
   verilator --binary --timing -Wno-fatal -CFLAGS -O2 \
       --Mdir build/study3_c6/obj \
       build/study3_c6/dorsten_pkg.sv model/dorsten_model_pkg.sv \
       model/lms_study.sv --top-module lms_study

===  ==========================  ===========================  ================  ==========  ======
Row  Change                      Plusargs                     Tones -0.3,       Noise 128,  Offset
                                                              -20.3 dBFS        12.8 rms
===  ==========================  ===========================  ================  ==========  ======
0    first setting               +step=5 +snapshots=2         16, 31            16, 13      10
                                 +preset=-256
1    K = 16, step 7              +step=7 +preset=-256         16, 19            5, 3        10
2    zero (centred) fractions    +step=7                      15, 18            5, 3        10
3    UPDATE_DELAY = 302          none                         3, 17             5, 1        1
4    DIFF_CAP = 5                none                         1, 5              5, 1        1
===  ==========================  ===========================  ================  ==========  ======

Row 1 removed the spread of noise. The tap moves of 15 to 19 codes and
offsets of 10 LSB that remain in rows 1 and 2 come from the tones locked to
the snapshot spacing (250 and 1750 MHz), which row 3 removed. Row 3 left the
-20.3 dBFS tone at 2450 MHz, whose outer taps wander by 17 codes, and row 4
holds the timing step there. Row 4 is the twelve commands of this section.
Row 0 also ran the mismatched sweep at full scale (``+levels=1``) and the
mismatched noise command, for the column "first setting" of section 10.2.
The two runs of section 10.8 that undo one change each (``+preset=-256``, and
UPDATE_DELAY = 300) show that the centred fractions and the spacing are each
needed with the final constants. UPDATE_DELAY sets the spacing of section
4.2, and the signed fraction changes only the set word and the integer part
that the filter takes (section 4.4), so neither changes the statistics of
section 4.3 or the steps of section 4.4.

The following remain. Section 4.6 gives them as limitations.

- On noise the matched taps wander by up to 8 codes at 128 LSB rms over five
  seeds, so the 100 MHz probe image of any front end settles between about
  -52 and -68 dBc. A front end that is better than that gets worse: the
  skew-only front end went from -66.8 to -60.4 dBc.
- On broadband input the outer taps correct the skew of the whole band in the
  least-squares sense, about twice what a low tone needs (section 10.5).
- A single tone trains the taps for its own frequency only. After 1000
  updates on a full-scale 2400 MHz tone the mismatched front end leaves the
  1100 MHz probe at -21.9 dBc, and after a full-scale 100 MHz tone at -54.3
  dBc.
- Within about 50 to 70 MHz of fs/2 and of DC the timing step is held, so a skew is
  not corrected there (-43.9 dBc at 2450 MHz on the mismatched front end).
- The skew-only front end at -20.3 dBFS ended 1.7 dB worse at 250 MHz, near
  the measurement floor.
