..
   ----------------------------------------------------------------------------
   lms_study_2.rst : LMS study of the revision 2.0 estimator
   ----------------------------------------------------------------------------

=====================================
LMS study, revision 2.0
=====================================

1 Runs
======

The reference model's LMS functions were rewritten to the update of the block
specification, section 4.4 (per-phase power, asymmetry, difference power and
mean, K snapshots per update, tap fractions, offset fractions), and the study
was run on the matched, mismatched, skew-only and phase-1 front ends for 1000
updates per case. The build and the twelve run commands are those of the
block specification, section 10. Each sweep covers 100 MHz to 2.45 GHz in
steps of 50 MHz at -0.3 and -20.3 dBFS, and the mismatched sweep at -6.0 dBFS
as well.

The study was first run with an unsigned tap fraction, whose integer part the
filter took by rounding down, and with the offsets rounded down. The fraction
is now signed, the filter uses the tap and the offset rounded to the nearest
code and LSB, and the twelve commands and every variant below were run again
with the model as it now stands. The figures of this record and of the
specification's section 10 come from those runs.

The constants first proposed (step 5, K = 4, UPDATE_DELAY = 300, DIFF_CAP =
6, every tap at the bottom of its code) missed the matched targets. Lines from
that run (``+step=5 +snapshots=2 +preset=-256`` on a package with
UPDATE_DELAY = 300 and DIFF_CAP = 6):

.. code-block:: text

   CASE noise matched noise 128.0 rms s 5 k 2 | before -91.9 after -52.2 | ... | move 13 16 15 | omax 1 ...
   CASE sweep matched 250 MHz -0.3 dBFS s 5 k 2 | before -85.4 after -52.7 | ... | move 7 12 16 | omax 6 ...
   CASE sweep matched 1750 MHz -0.3 dBFS s 5 k 2 | before -87.2 after -53.4 | ... | move 3 4 2 | omax 10 ...
   CASE sweep matched 2450 MHz -20.3 dBFS s 5 k 2 | before -70.8 after -74.6 | ... | move 26 31 21 | omax 1 ...

The same cases with the chosen constants and zero fractions:

.. code-block:: text

   CASE noise matched noise 128.0 rms s 7 k 4 | before -91.9 after -61.8 | ... | move 4 5 3 | omax 1 ...
   CASE sweep matched 250 MHz -0.3 dBFS s 7 k 4 | before -85.4 after -85.0 | ... | move 1 1 1 | omax 0 ...
   CASE sweep matched 1750 MHz -0.3 dBFS s 7 k 4 | before -87.2 after -94.7 | ... | move 1 0 1 | omax 1 ...
   CASE sweep matched 2450 MHz -20.3 dBFS s 7 k 4 | before -70.8 after -78.9 | ... | move 2 0 2 | omax 1 ...

2 Causes and fixes
==================

Four causes were found, one behind each group of misses. Three were removed
by a constant or a reset value, and the fourth by a signed tap fraction in the
set word (block specification, section 4.4).

- The spread of noise. From its 254 samples a snapshot measures the power
  difference of two phases to about 12% rms on white noise, so four
  snapshots at step 5 let the matched taps wander by 16 codes. K = 16 and
  step 7 bring that to 5 codes, and to 8 codes at worst over five noise seeds,
  where step 6 reached 10 (block specification, section 10.8).
- The snapshot spacing. With UPDATE_DELAY = 300 the snapshots start 555
  cycles apart, a multiple of 5, so every multiple of fs/20 is seen at the
  same point in every snapshot and the sum of 16 averages nothing: 15 codes
  and 10 LSB at 250 and 1750 MHz at step 7. UPDATE_DELAY = 302 gives 557
  cycles, a prime.
- The integer part rounded down. With an unsigned fraction loaded as 0 every
  tap sat at the bottom of its code, and a small negative step made an outer
  tap one code low, which the neighbouring timing loops read at low frequency
  as a timing error 16 times the gain error: 11 codes at 100 MHz on matched
  converters (``+preset=-256``). The fraction is now signed and the filter
  uses the tap rounded to the nearest code, so a set loaded with zero
  fractions is centred and the host needs no loading rule.
- A weak difference power near fs/2. A -20.3 dBFS tone at 2450 MHz moved the
  matched outer taps by 17 codes at DIFF_CAP = 6 and 7. DIFF_CAP = 5 holds
  the timing step there.

The offsets that the filter uses are Q_p rounded to the nearest LSB. Against
the first runs, which rounded them down, this left every tap move as it was
but one (one code less), kept the matched offsets at 0 in 16 cases where they
had reached 1 LSB, and moved the final mismatched images by -16.5 to +7.7 dB
case by case, all still below -58.0 dBc from 100 MHz to 2.4 GHz.

3 Before and after
==================

The table below gives the targets with the first constants and with the
chosen ones (step 7, K = 16, UPDATE_DELAY = 302, DIFF_CAP = 5, OFFSET_SHIFT =
1, zero fractions).

===================================  ==========  ==================  ==================
Target                               Limit       First constants     Chosen constants
===================================  ==========  ==================  ==================
matched tap move, tones              8 codes     16 and 31           1 and 5
matched tap move, noise              8 codes     16 and 13           5 and 1
matched offsets                      2 LSB       10                  1
mismatched image change              +1 dB       -13.7 dB (full      -3.0 dB
                                                 scale only)
mismatched full scale to 1.1 GHz     -50 dBc     -52.7 dBc           -64.6 dBc
mismatched noise, 100 MHz probe      -50 dBc     -50.9 dBc           -60.3 dBc
===================================  ==========  ==================  ==================

4 What failed or went unchecked
===============================

No target failed with the chosen constants. The step was first set to 6, which
met every target on the seeds of the run commands but moved the matched taps
by 10 codes on one of four further noise seeds, so the reset step became 7.
At step 7 the worst of the five seeds moved the matched taps by 8 codes, the
limit itself. The skew-only front end at -20.3 dBFS ended 1.7 dB worse at 250
MHz, and on noise its 100 MHz probe went from -66.8 to -60.4 dBc, because tap
jitter of a few codes outweighs a skew image that starts near -65 dBc. A
single tone trains the outer taps for its own frequency, so after a
full-scale 2400 MHz tone the 1100 MHz probe of the mismatched front end was
at -21.9 dBc. The timing step is held within about 50 to 70 MHz of fs/2, so the
mismatched image at 2450 MHz ends at -43.9 dBc. These are in the block
specification, section 4.6.

Fewer tap fraction bits than 9, offset shifts other than 1, steps other than 5
to 7 and inputs below 100 MHz were not run. Five noise seeds were run for the
matched converters and one further seed for the mismatched ones, and one seed
for every tone. Tones locked to the sample clock at fs/4 and fs/2, and the
common-offset runs with a DC input, were not repeated from release 1.0's
study. The study runs the reference model only, and the comparison of the RTL
with the model is left to the testbench.
