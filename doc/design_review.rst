..
   ----------------------------------------------------------------------------
   design_review.rst : plan review findings and their cover
   ----------------------------------------------------------------------------

=====================================
Dorsten-ACQ plan review
=====================================

1 Findings
==========

The plan was reviewed against the statement of work before design work
started, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it. Bench runs are named by their plusargs (for example
``test=gaps``), and the reference-model study is the run of
``model/lms_study.sv``.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Matched converters, identity taps, tone near fs/4: the plain error
       times data sum is non-zero, so every phase drifts to an interpolator.
     - serious
     - Gradient of phase p is its sum less phase 0's; phase 0 never adapts
       (specification 4.4).
     - Model study, matched cases; ``test=lms`` matched run.
   * - DR-2
     - Offsets (c, c, c, c) give zero mean error, and truncation drifts the
       common offset to saturation.
     - serious
     - Phase 0's offset is the reference; phases 1 to 3 follow the mean
       error difference with unbiased rounding (4.4).
     - Model study, DC-offset case over many passes; ``test=lms``.
   * - DR-3
     - trig_fraction 253 rounds to 32 and wraps a 5-bit table address to 0.
     - serious
     - Table addressed by f[7:3], entry k holds (2k+1)/64 (6).
     - ``test=triggers``, fractions 252 to 255 and 0 to 3 at each position.
   * - DR-4
     - A full-scale 1 GHz tone clips a 10-bit stored error.
     - moderate
     - The gradient recomputes the error at full width from stored
       corrected samples (4.3).
     - Model study, full-scale tone above 600 MHz; ``test=lms``.
   * - DR-5
     - Ring access and datapath read meet on one read port.
     - moderate
     - Datapath reads first, ring in a free cycle, filter taps load only on
       datapath reads and writes (interface 5).
     - ``test=ring`` collision cases.
   * - DR-6
     - A reset of one side of a toggle handshake replays or invents a
       request, and with smp_clk stopped no answer returns.
     - serious
     - Synchronized copies of the far reset, immediate error answer,
       toggles reloaded from the far end, held registers sent again,
       minimum reset lengths (spec 8.3, interface 6).
     - ``test=resets``.
   * - DR-7
     - A ring node released mid-packet reads payload as a header.
     - serious
     - After reset a node ignores ring_in_frame until it has been 0 for a
       cycle, and short frames are dropped (interface 4.1).
     - ``test=ring_reset``.
   * - DR-8
     - A per-cycle valid lets windows that span an invalid cycle out as
       valid, with unknown data after reset.
     - serious
     - Each stage's valid is the AND over its window, fill restarts on
       ineligible cycles (3.3, 4.2, 6).
     - ``test=gaps``; four-state reset simulation.
   * - DR-9
     - A set-select change during a pass writes a gradient of one set into
       another.
     - moderate
     - Each pass latches its set, and a change aborts it (4.5).
     - ``test=ring``, set-select writes during fill, gradient and update.
   * - DR-10
     - The east output budget, counted from the clock pin, caps insertion
       below 350 ps.
     - moderate
     - Port budgets count from the mean clock arrival (9.4).
     - Sign-off port-budget and clock checks on the routed block. The loop
       report of release-1 gives 292.3 ps of east output slack at SS, with
       the acq_* register clocks 7.8 ps before to 9.0 ps after the mean
       arrival that the report uses (261.1 ps at SS).
   * - DR-11
     - 300 ps insertion plus a 100 ps late offset exceeds 350 ps.
     - moderate
     - Offsets are preferably early, and every sink stays within 350 ps
       (9.4).
     - Insertion and skew script on the routed block. route-1, with the
       write clocks delayed 46 to 53 ps, missed it (363.5 ps). Closure-1 and release-1
       offset only read clocks, all early; release-1's latest sink is
       298.4 ps at SS on extracted parasitics.
   * - DR-12
     - Useful skew cannot help a loop through one register.
     - moderate
     - Such loops close in logic (9.4).
     - Loop report of the routed block. release-1 closes the gradient
       accumulators at +13.7 ps (route-1: -21.3 ps), the offset
       accumulators at +23.2 ps and the hysteresis state at +57.7 ps, at SS
       on extracted parasitics.
   * - DR-13
     - An eight-step 1/256 divide does not fit in two cycles.
     - moderate
     - Only the five upper quotient bits are on the sample path (5.2).
     - Placed timing of the divider stages; bench latency figure.

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan
and is now settled in the specification.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SR-1
     - Phase 1 with gain 1.02 under white noise: with the raw sample in the
       gradient the tap settles where c g^2 = 1, a corrected gain of 0.98.
     - serious
     - The gradient multiplies the error by the corrected sample at each tap
       position (4.3).
     - Model study, residual gain mismatch after convergence.
   * - SR-2
     - A tone locked to 1.25 GHz is constant per phase, and the offset loop
       flattens it.
     - serious
     - Offsets are clamped to OFFSET_LIMIT, and a pass whose mean
       difference exceeds it leaves the offset alone (4.4). lms_enable = 0
       keeps the learned corrections.
     - Model study, locked-tone case.
   * - SR-3
     - A clipping input restarts the fill forever, and a ring request that
       waits for the pass never completes.
     - moderate
     - A coefficient or snapshot request cancels a fill and is served first
       (4.5).
     - ``test=ring``, request during a fill under constant overrange.
   * - SR-4
     - An asynchronous reset assertion reaches synchronous reset logic
       inside its setup window.
     - serious
     - The reset chain adds two plain flops after the async-cleared first
       stage, so assertion is synchronous too (8.3).
     - Four-state reset simulation; ``test=resets`` at minimum length.
   * - SR-5
     - A trigger armed before a gap fires on a small step after it.
     - moderate
     - An unsearched cycle disarms the trigger (5.1).
     - ``test=gaps``.
   * - SR-6
     - Accepted crossings in the last cycle of one period and the first of
       the next are one cycle apart, and a single record register loses one.
     - moderate
     - One record is formed per tb_clk period, and a phase-table ring access
       waits at most two cycles (5.3, interface 5).
     - ``test=triggers``, crossings one cycle apart across a period edge.

3 Review of the changes after the first full pass
=================================================

The routed first pass (route-1) changed the plan in four places: the
coefficient loop takes early read clocks only, the loop's add sits at the
macro pins, the flow constraints carry both modes' port budgets, and the scan
chains are balanced over the whole block with lockup latches between clock
trees. These changes were reviewed in the same way, against the requirements,
the plan and route-1's records. The rows of the second reading above carry
the prefix SR. The covers below are those of the release run release-1
(a clean checkout of commit 9493593 built by ``make signoff``), from its
own reports and its sign-off run on extracted parasitics.

.. list-table:: Findings of the review of the plan's changes
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R2-1
     - route-1's loop write data missed by 45.0 ps with the write clock
       53 ps late. Balanced write clocks cost about 73 ps and a read clock
       60 ps early gains about 107 ps, so the loop still misses by about
       11 ps at the low end of the planned offsets.
     - serious
     - Each read offset is sized from that macro's own routed loop slack, up
       to 120 ps. Write clock pins stay at or after the mean arrival and
       never go early behind a clock gate. The add forms its overflow from
       the top two bits and sits at the macro pins. The schedule is routed
       once before it is adopted (9.4).
     - Loop covered by release-1. The 256 write data endpoints of the loop
       have +32.0 ps at SS (route-1: -45.0 ps). The read clocks of sets 1
       to 3 are measured 105.7, 107.4 and 92.3 ps before the balanced mean
       (scheduled 80, 80 and 65 ps), within 120 ps, and the skew schedule
       report gives them 44.9, 46.2 and 83.2 ps of setup slack bought, with
       64.4 ps or more of FF hold slack on their paths. The write clocks
       carry no offset and stay balanced sinks, but those of sets 1 and 0
       are the two earliest, 22.2 and 19.4 ps before the mean, so the rule
       that write pins stay at or after the mean is not met; this stays
       open. The loop meets setup with them there. Revision 2.0, run rel21
       (not signed off): the write data endpoints have +7.1 ps at SS with
       the fraction's carry select in the loop, the read clocks of sets 1
       to 3 are 94.7 to 98.1 ps early (all scheduled 80 ps), and the write
       clocks of sets 0, 2 and 3 arrive 10.5, 1.4 and 8.4 ps before the
       mean in a scratch measurement (runs/rev2_closure.rst, section 6).
       Release 2.0, run rel23 (signed off): the write data endpoints have
       +7.5 ps at SS (``make loops``), the read clocks of sets 1 to 3 are
       95.4 to 98.6 ps early, and the skew schedule report (section 4,
       ``make schedule``) gives the write clocks of sets 0 to 3 at -13.7,
       +4.5, -4.7 and -11.2 ps against the balanced mean of 283.8 ps at SS,
       so the write clocks of sets 0, 2 and 3 are before the mean
       (runs/release_2.0.rst, section 4). The rule is not met; still open.
       Release 2.1 bounds it as a window (R4-4) and tried two buffers
       behind the gate (runs/run21.rst, section 4); neither met it. The
       third attempt, the Vt flavours of each write gate and buffer after
       the routed ECO rounds (run21e, runs/run21e.rst, section 3), puts
       the write pins of sets 0, 1 and 3 in the window at both corners and
       leaves set 2 0.2 ps before the mean at FF (final database; +21.3 ps
       at SS), with write clock slews of 32.6 to 44.8 ps. Not met after
       three attempts; listed in signoff/pending under
       check_clocks.write_early. On run21g, with the mended LMS pass start,
       the tree put the write pins earlier, and after the flavour step all
       four lie 2.0 to 14.1 ps before the mean at FF (runs/run21f.rst,
       section 5).
   * - R2-2
     - Dropping the write offsets does not clear the 350 ps insertion
       limit, because balanced sinks of route-1 already reached 352.8 ps
       (mean 310.2 ps).
     - moderate
     - Every sink over 350 ps is listed with its branch, and the branch is
       shortened where it becomes late (9.4).
     - Covered by release-1. The clock check on extracted parasitics lists
       no sink over 350 ps. The latest is 298.4 ps
       (u_resampler.sample_taps[58]), and the balanced sinks span 259.3 to
       298.4 ps at SS, with a mean of 281.5 ps and 39.0 ps of skew. The
       cause was the port and clock mux, which took 82.4 ps on route-1 and
       27.3 ps on closure-1 with the mux held by its port.
   * - R2-3
     - The shift constraints time every port on scan_clk with a minimum
       delay of 0, while phy_* has 40 ps in functional mode, so the flow
       does not repair the shift-mode hold of the west capture registers.
       The port-based scan_in and scan_out exceptions cut every clock.
     - moderate
     - The flow constraints add every shift budget on scan_clk with
       -add_delay, and the port-based scan_in and scan_out exceptions stay
       in the functional constraints only.
     - Covered by release-1's sign-off run. In shift mode the worst setup
       slack is +4,699 ps at SS and +4,803 ps at FF, and the worst hold
       slack +18.4 ps at SS and +4.3 ps at FF, every port included
       (route-1: -67.7 ps of hold from scan_in and -13.9 ps at the chain
       ends).
   * - R2-4
     - A lockup latch from the tb_clk tree into an smp_clk scan flop makes
       a functional-mode hold check on the scan input, which the kit's
       Liberty does not condition on scan_en. It misses by about 50 ps at
       FF at each crossing and draws hold buffers that serve no function.
     - moderate
     - The tb_clk registers of a chain form one run, so each chain crosses
       the boundary at most twice. Those checks are met, or excepted in
       functional mode with a written reason (9.5).
     - Covered by release-1. Only chains 4 and 5 cross between clock
       trees, twice each, through four lockup latches, and the paths
       through the latches are excepted from hold in the functional
       constraints with a written reason. Functional hold in the sign-off
       run is +18.4 ps at SS and +4.3 ps at FF. The hold-buffer report
       counts 2,415 buffers (1.79% of the cell area), 1,152 of them on scan
       paths, against 3,038 and 1,590 on route-1.

4 Review of the estimator revision
==================================

Revision 2.0 replaces the estimator's gradient and update (specification,
sections 4.2 to 4.5). A first version of the change, which kept release
1.0's update and swapped only the gradient operand as a functional ECO, was
worked through numeric models of its statistics, and the findings R3-1 to
R3-6 below shaped the present rule. The present rule was then reviewed
again, against the requirements and the revised specification sections
alone, by working cases through an integer model of sections 3.1 and 4.2 to
4.4 on the modelled front end of section 10.1. Its findings are the rows
V-1 to V-10. Study cases are those of section 10 of the specification, and
bench runs are named by their plusargs.

.. list-table:: Findings of the estimator review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R3-1
     - The plan said that the gradient multiplies the raw sample. With the
       raw sample a phase of gain 1.03 settles at 0.971, at one eighth of
       the stated rate.
     - moderate
     - Every sum is formed from corrected samples (4.3), as the
       specification already said for release 1.0.
     - Every bench run compares the block bit-exactly with the model,
       whose sums read the corrected samples of the snapshot.
   * - R3-2
     - The neighbour correlations of release 1.0 are shared between
       phases, so three outer-tap combinations never adapt. A 5 ps skew on
       phase 1 detuned phases 2 and 3 on noise, and the 100 MHz probe image
       went from -62.1 to -44.0 dBc.
     - serious
     - The outer taps of each phase move as an antisymmetric pair against
       A[p], which has full rank over phases 1 to 3, and their symmetric
       part stays as loaded (4.4).
     - Study case phase1 (section 10) and ``test=lms_skew``: a skew on
       phase 1 alone leaves every tap of phases 2 and 3 within 2 codes of
       its start after 48 updates, while phase 1's pair moves about 21
       codes. They are not literally unmoved: the coupled timing loops move
       phase 2's pair by up to 5.2 codes on the way (listed weakness).
   * - R3-3
     - Whole-code updates at a fixed step stall below 8 codes, and at -6
       and -20 dBFS no tap moved.
     - serious
     - Steps normalised by the leading ones of P[0] and D[p], a signed 9-bit
       fraction for every tap in the spare bits of the set word, and a
       carry-select add in the coefficient loop (4.4).
     - Study sweeps at -0.3, -6.0 and -20.3 dBFS (section 10),
       ``test=lms_tones``, and the routed loop report (``make loops``).
   * - R3-4
     - The timing loop has almost no gain towards fs/2: with phase 1 2 ps
       late and a full-scale 2.45 GHz tone no tap moved in 1000 passes.
     - serious
     - The timing step is normalised by D[p], and held at 0 where D[p] is
       too small to measure (4.4). The target is no growth of the image.
     - Study sweep on the skew-only front end to 2.45 GHz (section 10).
   * - R3-5
     - Tones 20 MHz from a multiple of fs/8 bias each 256-cycle snapshot,
       so matched taps moved 13 to 45 codes.
     - serious
     - K snapshots are summed before each update, K = 16 after reset
       (LMS_STEP.snapshots), and snapshots start 557 cycles apart, a prime,
       so that no tone at a multiple of fs/20 repeats its phase in them
       (4.2).
     - Study group eighth on the matched front end (section 10) and
       ``test=lms_tones``.
   * - R3-6
     - A changed constant is not a rewire of tie cells, so the ECO form of
       the change would have needed gate edits.
     - moderate
     - Moot: revision 2.0 is a new RTL revision taken through the whole
       flow.
     - None needed.
   * - V-1
     - A[p] also holds the gain difference of the two neighbours times the
       lag-one correlation. On a gain-only front end at 100 MHz the outer
       taps of phase 1 reached about 104 codes by update 20 before the gain
       loops settled, and the coupled timing loops converge at about 0.3 of
       the nominal rate.
     - serious
     - Not removed by a new sum: the term vanishes once the gains match,
       and the study's targets are met with it. The text of 4.4 states the
       coupling and the slow mode, and the transient stays a listed
       weakness of the rule.
     - Study sweeps on the mismatched front end, image after 10, 30, 100
       and 300 updates (section 10).
   * - V-2
     - DC input: gain and offset cannot be told apart, so the gain error
       went into the offsets and the outer taps drifted 190 to 219 codes.
     - serious
     - The timing step is held at 0 where D[p] lies more than DIFF_CAP
       leading-one places below P[0], and DC is a freeze condition
       (4.4, 4.6).
     - Not covered by a run: the study of section 10 has no DC case, and
       DC stays a freeze condition of 4.6. At 2.46 GHz ``test=lms_skew``
       shows the held timing step (outer taps unmoved).
   * - V-3
     - Steps 0 and 1 diverge (image +9.3 dBc after 32 updates at
       1.1 GHz).
     - moderate
     - Steps below STEP_MIN = 2 are used as 2 (4.4).
     - ``test=lms`` runs at step 0 (used as 2) and compares with the
       model bit-exactly.
   * - V-4
     - The offset removed half of one pass's mean difference in every
       update, so a 2.45 GHz tone made matched offsets swing from -7 to +8
       output LSB.
     - moderate
     - Offsets carry a 6-bit fraction, the step removes 2^(1-s) of the
       mean difference, and the filter takes the offset rounded (4.4).
     - Study matched sweeps, largest offset (section 10).
   * - V-5
     - The offset shift read the live snapshots field while the pass had
       latched K.
     - moderate
     - The pass latches the whole LMS_STEP value, and s and k come from
       it (4.2, 4.4).
     - Not covered by a bench run: the bench's reference latches LMS_STEP
       at the start of a pass as the RTL does, but no run writes LMS_STEP
       while a pass is running.
   * - V-6
     - The interface said a request during the gradient waits for the pass
       to end, against 4.5.
     - moderate
     - The interface's ordering rules now follow 4.5.
     - ``test=ring`` with K = 2: a request in the first gradient cancels
       the pass without pass_aborted, one in the last lets the update
       happen first.
   * - V-7
     - Section 3.1 said that the set word is zero above bit 35.
     - moderate
     - Section 3.1 refers to the layout of 4.4.
     - ``test=lms`` and ``test=ring`` compare every set readback over all
       64 bits with the model, fractions included.
   * - V-8
     - No outcome was given for a set-select change at the update's read
       or write edge.
     - moderate
     - 4.5 gives both outcomes (abort before the read, write completes
       after it, taps loaded only for the active set).
     - ``test=lms``, set-select writes during fill, gradient and update,
       and ``test=ring`` with K = 2, a set-select write in the first
       gradient.
   * - V-9
     - The offset skip window was stated as within 1%, but the floor makes
       it one LSB wider on the positive side.
     - minor
     - 4.4 states the exact window.
     - Model and bench use the same check.
   * - V-10
     - A cancelled pass sets no flag, and the wrap of pass_count was not
       stated.
     - minor
     - 4.5 states both. No flag was added.
     - ``test=lms`` checks pass_count against the model's updates. The
       wrap at 65535 is not tested.

5 Review of the outline for release 2.1
=======================================

Release 2.1 takes revision 2.0 onto a core sized for 53% utilization
(specification, section 9.1). The plan for it was read against the
requirements, the released floorplan, grid and clock scripts and rel23's
records, and the findings below were found. Their covers are the runs of
release 2.1 named in each row (runs/README.md).

.. list-table:: Findings of the review of the release 2.1 outline
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R4-1
     - The straps stand at 5.40 um on M5 and M6 and 10.80 um on M7. A core
       rounded to those pitches is 216.0 x 86.4 um (55.5%), 226.8 um wide
       (2.63:1) or 221.4 x 86.4 um (54.1%), so no legal outline lies on
       them.
     - serious
     - The core is rounded to the site and the row only, 4,093 sites by
       327 rows (221.022 x 88.290 um). The straps keep their pitch and
       offsets and end where the core ends.
     - Covered by the 2.1 floorplan (runs/floorplan_2.1.rst): core 221.022 x
       88.290 um, 2.503 to 1, 53.1% at the floorplan; the M5, M6 and M7
       straps keep their 0.300, 0.513 and 2.000 um offsets. The target
       check's aspect and utilization rows pass in ``make ci`` (8220d38,
       ``ci: 5 passed, 0 failed``).
   * - R4-2
     - The height comes out of every column, the filters' included, where
       rel23's worst paths sit (+5.5 ps into u_fir3, +8.3 ps filter taps,
       +7.5 ps write data).
     - moderate
     - The filter columns lose 2.16 um of height like every column, and
       their paths are judged against rel23's at placement and global
       route. More of the cut may come from the width, down to 2.45:1.
     - At placement and global route run21b's filter paths are not
       clearly worse than rel23's (-1.0 against +0.1 ps placed, -3.6
       against -3.5 ps at global route, 0 overflow), so the core keeps
       2.5:1 (runs/run21.rst, section 3). The filter loops are positive on
       run21c's routed database before its ECO rounds (``make loops``). Set
       3 moved 6 um east so that its logic lies on its pin side. run21e
       (runs/run21e.rst) signed off with the filter-tap loop at +2.4 ps
       of setup, the worst path of the block (rel23: +5.5 ps into u_fir3).
       run21g signed off at +2.5 ps (u_coef2's read data to taps[96],
       runs/run21f.rst, section 4). Covered by run21e and run21g; the
       release run of 2.1 is still to come.
   * - R4-3
     - rel23 scheduled -80 ps for the read clocks and got -95.4 to
       -98.6 ps, and its loops closed on that overshoot, so a tree that
       met the schedule would fail the write data and the filter taps.
     - serious
     - Each read offset is scheduled at what its loop needs, from the worse
       of its write data and filter tap slack on a routed run of 2.1,
       bounded by its read address slack and 120 ps, and the tree places
       it within about 5 ps.
     - Sized on run21b's routed database (-70, -72, -87 ps for 10 ps on
       the worse loop slack) and routed once in run21c, where the offsets
       came out at -75.9, -76.9 and -119.9 ps with every loop and read
       address path positive before the ECO rounds (runs/run21.rst,
       section 5). In run21e the tree placed them at -76.8, -77.9 and
       -120.4 ps (set 3 beyond the 120 ps limit); the macro clocks stage's
       read clock step (offset buffer flavour, and SL data cells on the
       loop paths where that costs setup) moved them to -69.1, -70.3 and
       -105.9 ps (runs/run21e.rst, section 4). Sets 1 and 2 lie within
       2 ps of their schedule; set 3 lies 18.9 ps early. On run21g the
       step gave -66.6, -88.3 and -90.3 ps (runs/run21f.rst, section 5):
       sets 1 and 3 within 3.4 ps, set 2 16.3 ps early. Placement within
       about 5 ps is met for two of the three; open for set 2.
   * - R4-4
     - The rule that write clocks arrive at or after the mean had no bound,
       no mechanism and no check. A write pin later than about 47 ps after
       the mean breaks the 80 ps skew limit.
     - moderate
     - A buffer behind each write gate places each write pin between the
       balanced mean and 30 ps after it at SS and at FF, and the clock
       check tests that window, with a fault case.
     - The clock check tests the window as write_early and write_late,
       and the gate as write_gates; on rel23's database write_early fails
       as it must, and the fault cases late_write_clock (write_late) and
       ungated_write_clock (write_gates) fail their items there. Two attempts (runs/run21.rst, section 4): weak buffers put
       three write pins in the window with set 2 at -4.2 ps at FF and up to
       127.0 ps of slew (run21b, routed); strong buffers keep 37 ps of
       slew and leave three pins 2.4 to 5.8 ps before the mean at FF
       (run21c, routed). Attempt 3, the Vt flavours after the routed ECO
       rounds (run21e), leaves set 2 0.2 ps before the mean at FF and the
       other three in the window. On run21g all four stay before the
       mean at FF (runs/run21f.rst, section 5). Not met; open, with R2-1.
   * - R4-5
     - The figure record holds rel23's die and core areas, which the new
       outline changes by -4.4% and -4.6%, beyond the 2% that the record
       check allows.
     - moderate
     - The figure record is renewed from a full run of 2.1 and committed
       before the release run. The die-area goal stays at 21,840 um2 as an
       upper bound.
     - Covered by run21e: its sign-off with ``--record`` (SIGNOFF PASS)
       renewed runs/signoff.csv (die 20,869 um2, core 19,514 um2), which
       is committed ahead of the release run (runs/run21e.rst, section 6).

