..
   ----------------------------------------------------------------------------
   run21.rst : first full runs of release 2.1 on the new outline
   ----------------------------------------------------------------------------

=====================================
Release 2.1, first runs
=====================================

1 Runs
======

Three runs took revision 2.0 onto the outline of release 2.1
(floorplan_2.1.rst). None of them is a release run, and each is listed
with what was changed in it while it ran.

.. list-table:: Runs of release 2.1
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Source
     - Course
   * - run21a
     - clean clone of 262aaa3, empty build folder, ``make signoff``
     - Synthesis, floorplan, grid, scan and placement. The clock tree stage
       stopped with EST-0104 (inconsistent parasitics state) at the second
       read clock, because the offset buffer's cell had been changed
       without a new estimate. Fixed in 96bcdf5.
   * - run21b
     - run21a's placement, then 96bcdf5 from the clock tree on, with
       flow/eco.tcl of 451bc33 for the ECO rounds
     - The stamps of floorplan to placement were renewed by hand, since
       the flow files up to placement differ from 262aaa3 in comments
       only. The first routed ECO round stopped twice with GRT-0703 in
       setup repair (sections 6), and went through with buffer removal
       left out of routed setup repair (451bc33).
   * - run21c
     - clean clone of 7894cdd (set 3 moved east), placement; then b13edc1
       from the clock tree on, with flow/eco.tcl of 451bc33
     - Placement used the schedule of 7894cdd (-95, -96, -98 ps) as ideal
       latencies. The placement stamp was renewed by hand for the sized
       schedule of 8220d38 (-70, -72, -87 ps), which the clock tree stage
       placed. This is the second attempt of section 4 and the first
       routing of the sized schedule.

2 Stage figures against rel23
=============================

Slack is the flow's own figure for smp_clk (setup at SS, hold at FF) from
each stage's summary report. Utilization is that of the placer on each
run's own core (rel23's core is 4.6% larger). Wire length is the global
router's.

================  ======  ===========  ==========  ==========  ==========  ======================
Stage             Run     Setup (ps)   TNS (ns)    Hold (ps)   Overflow    Area (um2), wire
================  ======  ===========  ==========  ==========  ==========  ======================
placement         rel23   +0.1         0           -9.4                    11,653.0 (57.0%)
placement         run21b  -1.0         -0.002      -10.1                   11,664.8 (59.8%)
placement         run21c  -0.7         -0.001      -9.2                    11,633.5 (59.6%)
clock tree        rel23   -1.7                     +3.9
clock tree        run21b  -1.1         -0.004      +4.9                    12,005
clock tree        run21c  -4.8         -0.014      +4.7                    11,980
global route      rel23   -3.5         -0.031      +4.7        0           12,052.9, 469,063 um
global route      run21b  -3.6         -0.021      +3.9        0           12,058.8, 465,533 um
global route      run21c  -2.4         -0.016      +1.2        0           12,027.2, 467,282 um
detailed route    rel23   -2.6         -0.004      -5.6                    12,052.9
detailed route    run21b  -17.9        -0.066      -10.5                   12,058.8
detailed route    run21c  +0.4         0           -12.4                   12,027.2
ECO round 1       rel23   +5.5         0           +2.7                    12,068.5
ECO round 1       run21b  +5.9 est.                +5.0 est.               385 router violations
ECO round 1       run21c  +5.8 est.                +5.0 est.               37 router violations
================  ======  ===========  ==========  ==========  ==========  ======================

The ECO rows give the round's figures on estimates before routing. Both
rounds failed in detailed routing after a DRT-1231 recovery (section 6),
so no run has an ECO database.

3 Placed timing of the filters
==============================

The height comes out of the filter columns too (design review, R4-2).
At placement and global route the filter paths of run21b were judged
against rel23's. Placement starts its repair at -218.5 ps and 30.3 ns of
total negative slack against rel23's -224.1 ps and 31.9 ns, and ends at
-1.0 ps against +0.1 ps. Global route ends at -3.6 ps (total -0.021 ns)
against -3.5 ps (total -0.031 ns), with 0 overflow and 465,533 um of wire
against 469,063 um. The worst path at global route runs from taps[41]
into u_fir1's products, as rel23's ran from taps[128] into u_fir3's. The
filter region is therefore not clearly worse, and the core keeps its 2.5:1
aspect; no width beyond the 5.076 um of the outline was given up.

4 Write clocks (design review, R2-1 and R4-4)
=============================================

Each coefficient write pin must arrive between the balanced mean of the
clock check and 30 ps after it, at SS and at FF. The tree builder taps each
write gate early, and on rel23 the write pins arrived at -13.7 / -16.8,
+4.5 / -4.5, -4.7 / -10.8 and -11.2 / -15.4 ps at SS / FF (clock check on
rel23's final database, each corner reading the SPEF on its own).

Attempt 1 (run21b, 96bcdf5). One buffer behind each write gate, its cell
(BUFx2 to BUFx12f in three Vt flavours) and its place (beside the gate or
at the pin) chosen for the widest margin to both ends of the window on
placement estimates. The gate and a small buffer slow down about twice as
much at SS as at FF, while the mean follows the tree's buffers and wires,
so every picosecond that lifts a pin at FF costs about two at SS. The
chosen buffers were weak (BUFx2_SL, BUFx3_L), and the clock tree stage
estimated +26.7 / +5.9, +25.5 / +4.5, +21.2 / -0.3 and +24.9 / +4.2 ps.
On the routed database (8_route, clock check and ``make schedule``):

==========================  =========  =========  =========  =========  =========
Write pin                   SS (ps)    FF (ps)    Slew (ps)  Setup SS   Hold FF
==========================  =========  =========  =========  =========  =========
u_coef0.u_mem.u_ram/wclk    +29.9      +5.8       103.5      82.6       3.8
u_coef1.u_mem.u_ram/wclk    +22.3      +0.8       81.2       5.9        12.6
u_coef2.u_mem.u_ram/wclk    +16.8      -4.2       127.0      -11.9      13.2
u_coef3.u_mem.u_ram/wclk    +25.3      +2.2       80.8       -17.9      4.0
==========================  =========  =========  =========  =========  =========

Arrivals are against the balanced mean (280.5 ps at SS, 194.4 ps at FF),
slew is the worst over the corners, and setup and hold are the worst slack
of the data that the pin captures, before the ECO rounds. Three pins lie in
the window and set 2 misses it by 4.2 ps at FF. The skew among balanced
sinks is 78.4 ps against the 80 ps limit, and the insertion delay 326.7 ps.
The weak buffers raised the write clock slew from rel23's 76.2 ps to up to
127.0 ps. The Vt flavour step after the ECO rounds was not reached, since
run21b's first ECO round did not finish (section 6). The capture hold at
FF covers every pin that the write clock captures (data, address and
enable). It is positive before the ECO rounds, but 3.8 and 4.0 ps on sets 0
and 3 lie well below the 71 ps that the review expected for the write data
with the write clock 30 ps late; which of those pins holds the worst path
was not read.

Attempt 2 (run21c, 8220d38). The same choice with the estimated slew at the
pin held within 40 ps. Every chosen buffer was a BUFx8_L at the pin, and
the clock tree stage estimated +4.1 / -4.2, +3.9 / -4.4, -7.6 / -11.8 and
+14.1 / +2.7 ps, so three pins miss the window at FF before routing.
On run21c's routed database (8_route, before the ECO rounds; clock check and
``make schedule``):

==========================  =========  =========  =========  =========  =========
Write pin                   SS (ps)    FF (ps)    Slew (ps)  Setup SS   Hold FF
==========================  =========  =========  =========  =========  =========
u_coef0.u_mem.u_ram/wclk    +8.8       -2.4       37.1       115.9      -3.6
u_coef1.u_mem.u_ram/wclk    +3.9       -5.5       36.4       7.1        12.4
u_coef2.u_mem.u_ram/wclk    +4.1       -5.8       37.2       2.9        10.0
u_coef3.u_mem.u_ram/wclk    +18.5      +4.4       37.0       1.6        2.0
==========================  =========  =========  =========  =========  =========

The balanced mean is 271.0 ps at SS and 188.0 ps at FF. The strong buffers
keep the write clock slew at 37 ps, half of rel23's, but three pins miss
the window at FF by 2.4 to 5.8 ps. The two attempts bound the problem: a
buffer weak enough to lift a pin at FF leaves 80 to 127 ps of slew, and one
strong enough for a sharp edge adds too little at FF. R2-1 stays open after
two attempts. A third attempt was not made in this session. Its candidates
are a delay taken from the tree itself (the gate's clock input one level
lower, whose buffers scale between the corners as the mean does; on rel23's
tree no such net lay within 40 um of the gates), or a strong buffer behind
a delay cell, judged on routed parasitics.

5 Read clocks (design review, R4-3)
===================================

run21b scheduled the read clocks of sets 1 to 3 at rel23's achieved
offsets (-95, -96 and -98 ps). The clock tree stage climbed each offset
buffer up its branch and then chose its cell, from BUFx2 to BUFx16f in
three flavours, for the placement estimate nearest to the aim (the
schedule plus 8.8 ps, the mean distance between rel23's estimates and its
routed offsets). It chose a BUFx8_R for sets 1 and 2 and a BUFx3_SL for set
3, and the routed offsets came out far later than estimated. On run21b's
routed database (``make loops`` and ``make schedule`` on 8_route):

==========================  ==========  ==========  ===========  ===========  ============
Read clock                  Scheduled   Achieved    Write data   Filter taps  Read address
                            (ps)        (ps)        (ps)         (ps)         (ps)
==========================  ==========  ==========  ===========  ===========  ============
u_coef1.u_mem.u_ram/rclk    -95         -66.0       +5.9         +9.4         +25.0
u_coef2.u_mem.u_ram/rclk    -96         -66.7       +4.4         +5.6         +46.8
u_coef3.u_mem.u_ram/rclk    -98         -76.3       -0.4         +7.6         +26.1
==========================  ==========  ==========  ===========  ===========  ============

The slacks are those of the paths that start at the read clock (write data
and filter taps) and of the read address and enable into it, at SS. The
loops hold at these offsets, 20 to 30 ps later than rel23's, because the
write clocks of attempt 1 arrive 20 to 30 ps later than rel23's. Each
offset was then sized for 10 ps on the worse of its write data and filter
tap slack, which moves it by that slack's shortfall, and checked against
its read address slack and the 120 ps limit:

==========================  ==========  ==========  ===============================
Read clock                  Worse       New offset  Read address left (estimate)
                            (ps)        (ps)        (ps)
==========================  ==========  ==========  ===============================
u_coef1.u_mem.u_ram/rclk    +5.9        -70         +20.9
u_coef2.u_mem.u_ram/rclk    +4.4        -72         +41.2
u_coef3.u_mem.u_ram/rclk    -0.4        -87         +15.7
==========================  ==========  ==========  ===============================

constraints/skew_schedule.csv holds these offsets from 8220d38 on, with the
slack bought in its reason column. The offset buffer is now chosen among
BUFx12f and BUFx16f only, since the weaker cells drifted far
between the estimate and the routed layout (20 to 29 ps).
run21c placed the sized schedule. The climb and the strong cells left set 3
far past its aim, and sets 1 and 2 within about 6 ps. On run21c's routed
database (8_route, before the ECO rounds; clock check and ``make loops``):

==========================  ==========  ==========  ===========  ===========  ============
Read clock                  Scheduled   Achieved    Write data   Filter taps  Read address
                            (ps)        (ps)        (ps)         (ps)         (ps)
==========================  ==========  ==========  ===========  ===========  ============
u_coef1.u_mem.u_ram/rclk    -70         -75.9       +7.1         +6.4         +33.3
u_coef2.u_mem.u_ram/rclk    -72         -76.9       +2.9         +2.6         +43.8
u_coef3.u_mem.u_ram/rclk    -87         -119.9      +1.6         +0.4         +25.9
==========================  ==========  ==========  ===========  ===========  ============

Every offset lies within the 120 ps limit (set 3 by 0.1 ps), the skew
among balanced sinks is 55.0 ps and the insertion delay 304.7 ps. Sets 1
and 2 are placed 5.9 and 4.9 ps early of their schedule, and set 3 32.9 ps
early, so the tree does not yet place each offset within about 5 ps
(design review, R4-3). The step from one level of a branch to the next is
the cause: the climb of set 3 had to go one level past its aim, and the
strong cells alone cannot take 30 ps back. The schedule was therefore
routed once, but its placement stays open.

6 ECO stops
===========

The first routed ECO round of run21b stopped in setup repair with
``[ERROR GRT-0703] No segment was found in the routing that connects to
the pin position``. The global router raises it where it merges the routes
of two nets at a removed buffer's pin, and the first move of setup repair
removes buffers. Two tries on the wires of the one net that electrical
repair had buffered (removing them before timing repair, b13edc1, and
starting the incremental router after that, 0b6dc41) stopped in the same
way. With ``-skip_buffer_removal`` on the routed setup repair (451bc33)
the round repaired to +5.9 ps of setup and +5.0 ps of hold on estimates
and changed 369 nets. Detailed routing then stopped with DRT-1231 (no
access point on u_coef2.update_tap[60]/SE). The stage's recovery removed
the wires of the 882 nets on cells within 5 um of it and routed again, and
385 violations were left (206 shorts, 149 LEF, 28 metal spacing, 2 cut
shorts, spread over the block, among them shorts on clock leaves at x 4 to
9 um), so the round failed, and with it run21b. run21c's first round met
DRT-1231 too (on u_lms.fill_word[1]/D, 660 nets' wires removed); its
outcome is given in section 2. The recovery was written for one or two
violations on rev2-1 and does not scale to this. Routing run21c's round
again twice after the recovery, with the other wires kept (56521bd,
reverted in bf7a12d), left the same 37 violations in the first pass and still 37 at
40% of the second. Placing the new and
resized cells with room for pin access, or routing every net of the round
again with the wires of the unchanged nets kept, are the next steps; neither
was tried.

7 Set 3's place
===============

On run21a's placement the target check failed macro_pins_to_logic for set
3 (96 nets of its logic on its pin side, 110 beyond), and ``make ci`` on
96bcdf5 failed on the same row on its globally placed database. rel23 had
passed it at 121 against 86. Set 3's write-back logic lies east of it by
the snapshots, so set 3 moved 6 um east with an 18 um channel (7894cdd).
run21c's global placement gives 119 against 87, and ``make ci`` on 8220d38
passed (``ci: 5 passed, 0 failed``).

8 Not run
=========

No run of release 2.1 reached the fill, GDS, views or sign-off stages in
this session, so the figure record (runs/signoff.csv) still holds rel23's
figures and was not renewed (design review, R4-5), and the IR drop and the
macro supply pins of the new outline were judged only by the grid stage's
own check (every shape of VDD and VSS connected). The Vt flavour step of
the macro clocks stage ran only on a scratch copy of rel23's database with
test buffers, where it chose nothing new; it has not run on a 2.1 database.
The write window's fault case has not run on a database that passes the
row. The skew schedule and hold-buffer reports in doc/ still give rel23's
figures, whose FF columns were read with one SPEF read for both corners
(3 to 11 ps early at FF, see the flow changes of the README).
