..
   ----------------------------------------------------------------------------
   release_2.0.rst : release 2.0, make signoff from a clean checkout
   ----------------------------------------------------------------------------

=====================================
Release 2.0
=====================================

1 Run rel23
===========

``make signoff`` on a clean clone of commit 1fa63f4, with an empty build
folder and the locked limits beside the clone, at the Makefile's thread
counts (8, and 12 for detailed routing). Nothing in the clone was changed
during the run. It built every stage from synthesis to GDS and the hand-off
views, ran the whole ``signoff run signoff/dorsten_acq.toml -j 8`` and then
the project's own checks, in 190 minutes of wall time (09:40 to 12:50). The
release bar run of section 3 ran beside the last 20 minutes of it.

=======================  ========  ==================================================
Stage                    Minutes   Result
=======================  ========  ==================================================
synth                    3.5       62,790 cells, 7,909.9 um2
floorplan, pdn, scan     2         8 chains (853 x 7, 852), 4 lockup latches
place (three sessions)   53        +0.1 ps setup (ideal clocks), -9.4 ps hold, 11,653.0 um2
cts                      22        -1.7 ps setup, +3.9 ps hold
grt                      24        -3.5 ps setup (TNS -0.031 ns), +4.7 ps hold, 0 overflow
route                    20        -2.6 ps setup, -5.6 ps hold, 0 router violations
eco                      15        +5.5 ps setup, +2.7 ps hold, 434 nets changed, 0 router violations
eco2                     14        +5.5 ps setup, +2.7 ps hold, 16 nets changed, 0 router violations
macro-clocks, fill, gds  2         0 macro clock pins moved
views                    5         LEF, netlists, SPEF, SDC, 4 Liberty views
sign-off run             23        SIGNOFF PASS, see below
own checks               6         all five passed (one pending target row)
=======================  ========  ==================================================

Slack in the table is the flow's own figure for smp_clk (setup at SS, hold
at FF), from each stage's summary report and timing reports; minutes are
read from the stage logs' times. The scan order stage reported ``136117
functional inputs keep their drivers``. The stages up to the first ECO round
gave the same figures as run rel22 (rev2_closure.rst, section 8), which
started from the same flow and RTL.

The sign-off run's last line:

.. code-block:: text

   SIGNOFF PASS dorsten_acq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The not-applicable checks give their reasons in the run: frozen and rebuilt
have nothing listed in the configuration, the kit has no antenna rules, and
no macro is a hardened block (levels). The lock check passed (2 of 2 items).
The record check passed 19 of 19 items against runs/signoff.csv, which then
held rel21's figures.

The own checks (``make own-checks``) printed:

.. code-block:: text

   XPROP PASS
   SCAN PASS
   check_targets: 1 misses, all pending
   check_clocks: all targets met
   check_area: all targets met

The one miss of the target check is its utilization row, listed in
signoff/pending: 50.6% at the floorplan against 53% +- 2, since revision
2.0 keeps the outline of release 1.0 and synthesizes to less cell area.

2 Figures
=========

From the sign-off run's report (build/signoff/dorsten_acq/report.json) and
the own checks' logs of rel23:

=====================================  =================================================
Figure                                 rel23
=====================================  =================================================
Setup, functional, SS / TT / FF        +5.5 / +139.4 / +210.9 ps
Hold, functional, SS / TT / FF         +19.1 / +9.9 / +3.0 ps
Setup, shift, SS                       +4,709.5 ps
Hold, shift, SS / TT / FF              +10.3 / +9.9 / +3.0 ps
Worst setup path (SS)                  taps[128] to u_fir3.product_high[32]
Clock pin slew, TT                     36.6 ps, 0 of 6,832 pins over 60 ps
Port skew, smp_clk, SS / TT / FF       31.8 / 31.4 / 32.8 ps (limit 40 ps)
smp_clk insertion (check_clocks)       320.0 ps latest, 283.8 ps mean, 68.5 ps skew
Read clock offsets (check_clocks)      -95.4, -96.3, -98.6 ps (sets 1 to 3)
Electrical, both modes, all corners    0 pins over; worst slew 0.307 ns at FF (0.32)
Power at the workload (TT)             76.22 mW (macros 48.55 mW)
IR drop, VDD / VSS                     1.14 / 1.11%
Die / core area                        21,837 / 20,451 um2
Placed standard cells                  74,077 (cell area 9,511.0 um2), 9 macros
Hold buffers                           2,940, 214.3 um2, 2.25%
SLVT share                             14.21% (10,529 of 74,077)
Scan chains                            853 x 7 and 852, 0 wrong bits, 0 X
Bench, latency, throughput             18 of 18 runs, 15 cycles, 4 samples a cycle
Coverage, lines / branches             99.5 / 98.8%
Mutants, all / control                 28 of 30 / 19 of 20
Gate-level simulation                  24 of 24 runs
DRC, router violations, LVS            0 markers (48 of 240 windows), 0, passed
Wire length                            357,823 um
=====================================  =================================================

The insertion delay, skew and offsets are flow/check_clocks.tcl's, on its
own extraction of the routed layout at SS. The sign-off DRC runs its deck
on 48 of the die's 240 windows (a sampled draw); the run's note counts
18,369 markers in 16 rules that stock blocks break too, which it does not
judge.

3 Release bars
==============

``signoff run signoff/dorsten_acq.toml --release -j 6 --out build/release``
on the same clone and build folder, in 27 minutes (started once the
sign-off run of section 1 had started):

.. code-block:: text

   SIGNOFF PASS dorsten_acq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report.json gives the verdict PASS with the release flag set and no
check left unrun.

4 Reports of the final database
===============================

On a clean clone of b45fa60 (which differs from 1fa63f4 in
flow/report_schedule.tcl and documents only) with rel23's build folder,
``make schedule holdbuffers RUN_NAME=rel23`` wrote doc/skew_schedule.* and
doc/hold_buffers.*, and ``make loops`` gave:

.. code-block:: text

   Path group                    Endpoints   Slack (ps)
   LMS power sums                      144         12.0
   LMS asymmetry sums                  114         10.6
   LMS difference power sums           114         10.2
   LMS mean sums                       100         15.7
   offset accumulators                  78         22.2
   hysteresis state                      1         42.0
   divider remainder                    48         22.9
   divider quotient                      7         33.0
   coefficient write data              256          7.5
   coefficient filter taps             148          8.3
   east outputs (acq_*)                 49        244.8

The worst coefficient write data path (loops_coefficient.rpt) starts and
ends at u_coef1's memory: data arrival 978.45 ps, required 985.94 ps,
+7.49 ps.

The skew schedule report (section 4 of doc/skew_schedule.rst) gives the
write clocks of coefficient sets 0 to 3 at -13.7, +4.5, -4.7 and -11.2 ps
against the balanced mean of 283.8 ps at SS: the write clocks of sets 0, 2
and 3 arrive before the mean, which design review R2-1 asks to avoid. The
loop meets setup with them there; R2-1 stays open.

flow/image.tcl, the script of ``make image-final``, run with openroad
directly on the same build folder, gave runs/final.png (resized to 1400
pixels with ImageMagick's convert).

5 Figure record
===============

``signoff run signoff/dorsten_acq.toml --only
bench,size,placement,routing,slack,constrained,exceptions,power --record -j 6
--out build/record`` on the clone of section 4 and rel23's build wrote rel23's figures to
runs/signoff.csv (17 figures; against rel21's: cell area 9,511 um2, hold
slack 3.0 ps, power 76.221 mW, setup slack 5.5 ps, wire length 357,823 um).
