..
   ----------------------------------------------------------------------------
   run21e.rst : routed ECO trials on run21c and the full run run21e of 2.1
   ----------------------------------------------------------------------------

==========================================
Release 2.1, routed ECO and run21e
==========================================

1 The routed ECO round on run21c
================================

run21c's first routed ECO round (runs/run21.rst, section 6) repaired its
routed database (8_route, +0.4 ps of setup and -12.4 ps of hold on
extracted parasitics) to +5.8 / +5.0 ps on estimates and changed 468 nets.
Every trial below starts from that same round: the repair is deterministic,
and each trial printed the same figures and the same 468 nets. Each trial
changed only how the changed nets were routed.

.. list-table:: Routing trials of run21c's first ECO round
   :header-rows: 1
   :widths: 12 48 40

   * - Trial
     - Routing
     - Outcome
   * - run21c, a first version of the attempts (not committed)
     - incremental detailed route of the changed nets, the other wires
       kept; on DRT-1231 the wires of the named instance's nets removed and
       routed again; then the wires of the 42 nets named in the remaining
       violations removed, twice; then every signal wire removed and the
       whole block routed from the guides it kept
     - DRT-1231 on u_lms.fill_word[1]/D in the first route, passed in the
       second (4 nets' wires removed), which ended with 37 violations; the
       same 37 after each of the two attempts on the named nets and after
       the whole-block detailed route (74,035 nets' wires removed)
   * - run21d, padding
     - as above, with one free site kept on each side of the 222 new and
       resized cells in the round's legalization
     - DRT-1231 on the same pin, then 39 violations, most at the same
       places (the spot of hold26267 had room on both sides already)
   * - run21d, moves
     - as above, with the 24 changed cells within 1 um of a violation
       moved one row up and legalized again, every other cell locked
     - legalization returned each moved cell to its place (largest
       displacement 0.3 um, one row), and the same 37 violations remained
   * - run21d, whole route
     - the round's legalized database (9_eco_placed), every signal wire
       removed, a global route of the whole block with the global routing
       stage's settings, a detailed route of every net
     - 0 violations after 8 iterations; -17.5 ps of setup and -4.85 ps of
       hold on extracted parasitics. This trial's global route ran without
       the round's timing (no parasitics read), so its critical nets were
       not chosen on slack as in the flow.

   * - run21d, new guides
     - flow/eco.tcl of 3906b69 with a trial step (not committed): after
       the second attempt, the wires of the 3,284 nets on cells within
       2 um of a violation removed and those nets given new guides by the
       incremental global router; then the committed whole-block fallback
       in the same session
     - the third attempt stopped with DRT-1231 on coef_rdata[163]/D; the
       whole-block global and detailed route in that session then kept
       110 violations from its ninth iteration on, where the same route in
       a session of its own (the row above) had ended with none

Of the 37 violations, 20 were shorts, 12 end-of-line keep-outs, 3 metal
spacing, one cut short and one end-of-line spacing, mostly on M2, and most
of them between a net of a new hold, slew or rebuffer cell and a kept net
passing its pins. The detailed router removes none of them as long as the
kept nets keep their global route guides, whether or not their wires are
kept; with new guides for every net, in a session of its own, it removed
all. flow/eco.tcl therefore routes the changed nets incrementally first
(up to 16 iterations), and falls back to a global and detailed route of
the whole block in the same session (3906b69). That fallback is not proven:
in the only session that reached it after other routing (the new-guides
trial) it kept 110 violations, so a round that needs it may still fail;
routing it in a session of its own is the next step. run21e's rounds did
not need it (section 2).

2 run21e
========

run21e is ``make signoff`` from a clean clone of a1e12c6 with an empty
build folder and the locked limits beside it. Synthesis to detailed
routing ran on that commit's flow. The checkout was moved forward twice
while it ran, each time before the stage that the move changed:

- to 3906b69 before the first ECO round (the routing fallback of section
  1; the clock check's write items and pending rows, which no stage before
  the sign-off reads);
- to 943eea4 after the GDS stage had stopped on its via check (605f60f
  corrects the check's reading of the DEF) and before the macro clocks
  stage was run again with the read clock step of section 4. The fill,
  final, GDS and view stages then ran again from it;
- to a72210d (extension squares in the GDS, section 5), whose sign-off
  was stopped once its routing, DRC and LVS checks had failed;
- to 3198165 (7cfb36b: the macro clocks stage reads the second ECO round's
  SPEF instead of extracting, section 5; a72210d reverted in 6955253),
  from the macro clocks stage on.

The sign-off ran as ``signoff run signoff/dorsten_acq.toml --record`` in
place of the plain run that ``make signoff`` makes, so that the same run
renews runs/signoff.csv (design review, R4-5), and ``make own-checks``
followed.

Both ECO rounds routed incrementally without violations on their first
attempt (no DRT-1231 and no fallback), unlike run21c's first round: run21e's
placement differs from run21c's (11,633.3 against 11,633.5 um2 after
placement), though the flow files of those stages are the same.

.. list-table:: run21e stage figures (flow's own reports; slack on smp_clk)
   :header-rows: 1
   :widths: 14 18 18 20 30

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cell area (um2)
     - Notes
   * - place
     - -0.7
     - -9.2
     - 11,633.3 (59.6%)
     - ideal clocks
   * - grt
     - -5.0 (TNS -47.4 ps)
     - +3.1
     - 12,028.6 (61.6%)
     - 466,962 um of global route, 0 overflow
   * - route
     - -5.3
     - -13.1
     - 12,028.6 (61.6%)
     - 354,982 um of detailed route, 0 router violations
   * - eco
     - -1.7
     - +4.0
     - 12,045.4 (61.7%)
     - 463 nets changed, 0 router violations (attempt 1)
   * - eco2
     - +4.6
     - +3.9
     - 12,045.5 (61.7%)
     - 41 nets changed, 0 router violations (attempt 1)

3 Write clocks, attempt 3 (design review, R2-1 and R4-4)
=========================================================

Attempt 3 keeps attempt 2's strong write buffers (BUFx8_L at each pin,
runs/run21.rst, section 4) and moves each write pin on the routed layout
after both ECO rounds, by the Vt flavours of its write gate and buffer
(macro clocks stage). The flavours share footprint and pins, so no wire
changes, and a pair is taken only if the paths through the macro's pins
keep 2 ps of setup and hold (or no less than before). Of the nine pairs,
the stage takes the one with the widest margin to both ends of the window.
On run21e (9_eco2 before, the stage's own extraction and per-corner
SPEF; ``macro clocks:`` lines of the stage's log):

==========================  ==============  ==============  ======================
Write pin                   Before SS / FF  After SS / FF   Gate, buffer
                            (ps)            (ps)
==========================  ==============  ==============  ======================
u_coef0.u_mem.u_ram/wclk    +8.9 / -2.2     +24.8 / +2.9    ICGx4_L, BUFx8_R
u_coef1.u_mem.u_ram/wclk    +3.9 / -5.4     +25.1 / +1.4    ICGx4_R, BUFx8_R
u_coef2.u_mem.u_ram/wclk    +2.8 / -6.8     +21.3 / -0.3    ICGx4_L, BUFx8_R
u_coef3.u_mem.u_ram/wclk    +17.9 / +3.9    +22.8 / +5.7    ICGx4_R, BUFx8_SL
==========================  ==============  ==============  ======================

On run21e's final database (``make schedule``, final.spef read for each
corner on its own; slew is the worst over the corners, setup and hold are
those of the data, address and enable that the pin captures):

==========================  ==============  =========  =========  =========
Write pin                   SS / FF (ps)    Slew (ps)  Setup SS   Hold FF
==========================  ==============  =========  =========  =========
u_coef0.u_mem.u_ram/wclk    +24.7 / +2.9    44.8       102.8      2.7
u_coef1.u_mem.u_ram/wclk    +25.1 / +1.5    44.0       16.5       3.6
u_coef2.u_mem.u_ram/wclk    +21.3 / -0.2    44.8       14.8       3.4
u_coef3.u_mem.u_ram/wclk    +22.9 / +5.8    32.6       6.1        7.0
==========================  ==============  =========  =========  =========

The loops hold at these write clocks: ``make loops`` on the final database
gives the write data of sets 1 to 3 +16.5, +14.8 and +6.1 ps and their
filter taps +3.7, +2.4 and +4.4 ps at SS. The skew among balanced sinks is
54.8 ps and the insertion delay 303.6 ps (clock check on the final database).

Three pins lie in the window at both corners. Set 2 stays 0.2 to 0.3 ps
before the mean at FF (0.3 ps on the stage's own extraction, 0.2 ps on
the final one): its pairs give +21.3 / -0.3 (taken), +19.4 / -0.5 and
+32.2 / +3.8 ps, the last past the window at SS and with -0.4 ps of hold at
the macro's pins. Every ps that a flavour adds at FF costs about two to
three at SS, and the pairs step by 2 to 12 ps at SS, so the next pair later
at FF than the one taken is already past the window at SS. R2-1 therefore stays open after three
attempts, with set 2 0.2 to 0.3 ps early at FF; signoff/pending lists it under
check_clocks.write_early, and the write_late and write_gates items, with
their fault cases, still judge the rest of the rule.

4 Read clocks (design review, R4-3)
===================================

The clock tree stage placed the sized schedule (-70, -72, -87 ps) as it did
on run21c: -76.8, -77.9 and -120.4 ps on run21e's database after the ECO
rounds, with set 3 beyond the 120 ps offset limit. At -120.4 ps set 3's
loop met by 5.0 ps; with the offset buffer's L flavour (-114.9 ps) its
worst path, from rdata_out[16] through a carry chain of MAJx2 cells to
taps[127], missed by 0.5 ps, and with the R flavour (-105.9 ps) by 9.5 ps.
That path held four MAJx2_R and AO21x1_R cells that repair had left, since
it met its margin at -120.4 ps.

The macro clocks stage (943eea4) now gives each read clock the offset
buffer flavour nearest its schedule within the limit, and where that
flavour leaves the macro's pins short of setup, swaps the R and L data
cells on the worst path through them to SL, path by path, while the whole
block keeps 2 ps of setup and hold. On run21e:

==========================  ==========  ==========  ==========  ==========  ======================
Read clock                  Scheduled   Before      After       Off         Buffer, data cells
                            (ps)        (ps)        (ps)        (ps)        to SL
==========================  ==========  ==========  ==========  ==========  ======================
u_coef1.u_mem.u_ram/rclk    -70         -76.8       -69.1       +0.9        BUFx16f_L, 0
u_coef2.u_mem.u_ram/rclk    -72         -77.9       -70.3       +1.7        BUFx16f_L, 14
u_coef3.u_mem.u_ram/rclk    -87         -120.4      -105.9      -18.9       BUFx16f_R, 20
==========================  ==========  ==========  ==========  ==========  ======================

Sets 1 and 2 now lie within 2 ps of their schedule. Set 3 lies 18.9 ps
early, within the limit; the slowest flavour is the last step, so "within
about 5 ps" (R4-3) is met for two of the three read clocks and stays open
for set 3, whose tree position (the climb) sets the offset to within the
flavour steps.

5 Patches lost in the macro clocks stage
========================================

The first complete sign-off of run21e (at a72210d) failed three checks:

- routing: 24,186 misses in the sign-off's own routing check, among them
  15,598 M2 min-area, 4,984 M3 and 631 M2 corner spacing;
- drc: M2 min area and width, M2 and M3 corner-to-corner spacing, and
  18,200 V1 enclosures by M2, none of which stock blocks have;
- lvs: 7 M2 pieces of the database missing from the GDS (gds/wires), and
  8 shorts that a72210d's extension squares had added.

rel23, with the same routing stage and the same sign-off version, had
none. Its final DEF holds 118,734 patches (``RECT`` entries in the nets'
routing); run21e's held none, though its second ECO round's database still
held 118,499. The macro clocks stage had extracted parasitics for its Vt
flavour steps (since 2.1's write and read clock steps) and written its
database after that extraction, which drops the router's patches, as the
routing stage's own comment records. The stage now reads the second ECO
round's SPEF, which the flavours leave valid, and extracts nothing
(7cfb36b). Before that was found, the missing M2 pieces of gds/wires had
been taken for a reading of the DEF's zero extensions by KLayout, and two
kinds of extension squares in flow/gds.py were tried: at the point before
a path's end (a72210d, 302 squares: the same 7 pieces missing, and 8
shorts) and beyond the end (on a copy, lvs alone: the same 7). Both were
dropped (6955253). The 7 pieces lie at route ends of the form
``( 57000 * ) ( 56997 * 0 )``; section 6 gives the sign-off of the run
with the patches kept.

6 Sign-off of run21e
====================

With the patches kept (7cfb36b), the macro clocks stage chose the same
flavours and data cells as before (sections 3 and 4), the final DEF holds
118,499 patches, and the fill, final, GDS and view stages ran again. Two
sign-offs with ``--record`` followed on that database:

- at 3198165: every check passed but faults, which stopped (ERROR) on
  offset_beyond_limit, whose patch no longer applied to the sized schedule
  of 8220d38; routing, DRC and LVS passed (0 violations, 0 missing wires);
- at f0f1a32 (the fault patch renewed; the clock check fails offsets with
  it on run21e's final database, as it must): ``SIGNOFF PASS dorsten_acq:
  29 passed; not applicable: frozen, antenna, rebuilt, levels, record``,
  the lock check included. The record check wrote 17 figures to
  runs/signoff.csv, committed with this record.

Figures of that sign-off (report.json of the run):

==============================  ==============================================
Item                            run21e
==============================  ==============================================
setup, functional, SS           +2.4 ps (u_coef2 rdata_out[3] to taps[76])
hold, functional, SS / TT / FF  +18.8 / +9.7 / +2.7 ps
setup, shift, SS                +4,719.7 ps
hold, shift, SS / TT / FF       +3.2 / +4.8 / +2.5 ps
clock pin slew at TT            32.7 ps, 0 of 6,832 pins over 60 ps
port skew, smp_clk, SS          26.9 ps (at most 40)
power at the workload, TT       76.2 mW
static IR drop                  1.19% VDD, 1.09% VSS (at most 3%)
routing                         0 opens, 0 shorts, 0 rule violations,
                                355,388 um of wire, 703,836 vias
DRC                             0 violations (46 of 230 windows)
die area                        20,869 um2 (at most 21,840)
synthesized cells               62,790
standard-cell area              9,491.4 um2
==============================  ==============================================

``make own-checks`` on the same database (at 3198165): XPROP PASS, SCAN
PASS, the target check with every item met (utilization 53.1%, aspect
2.503), the area check (hold buffers 2.23%, SLVT 14.31%), and the clock
check with one listed miss, write_early (set 2, -0.2 ps at FF). ``make
check-clocks-fault`` on it: slow_clock_leaf fails skew, late_write_clock
write_late, ungated_write_clock write_gates, and the pending-row case
fails on its row.

7 What stays open
=================

- R2-1 and R4-4 (section 3): set 2's write pin 0.2 ps before the mean at
  FF after three attempts; listed in signoff/pending.
- R4-3 (section 4): set 3's read clock 18.9 ps early of its schedule.
- The ECO stage's whole-block fallback is not proven in the ECO's own
  session (section 1).
- run21e is not a release run: its checkout moved four times while it ran
  (section 2), and the sign-off was ``--record`` rather than the plain run
  of ``make signoff``. Release 2.1 is ``make signoff`` from a clean
  checkout of the release commit, then ``signoff run --release``; it has
  not been run.
