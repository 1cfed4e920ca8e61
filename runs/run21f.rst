..
   ----------------------------------------------------------------------------
   run21f.rst : LMS pass start mended, runs run21f and run21g
   ----------------------------------------------------------------------------

==========================================
LMS pass start, run21f and run21g
==========================================

1 The change
============

Two faults in the start of an LMS pass were mended in rtl/lms.sv (be5134c).
A status answer given in the cycle of a chained start turned the start into
IDLE, because pass_allowed held !serving, so the next pass stored from
m_f + 303. A pass that started from IDLE, or with another set after an
update, stored at once the words already in the fill pipeline, which were
captured up to 7 cycles before the change and filtered with the old taps.
pass_allowed now leaves out serving, and such a start holds its fill writes
for FILL_WRITE_EDGE (8) cycles, so that the first stored cycle is captured
at the edge after the start (specification, section 4.2). An unchanged
chained start and the next fill of a pass keep m_f + 302. Synthesis gave
62,968 cells and 7,913.3 um2 (62,790 and 7,909.9 um2 before).

The testbench has five pass-start sections in ``test=lms``
(doc/test_plan.rst). With the lms.sv of release 2.0, the lms run failed
with 40 errors, among them::

   status request 36 cycles before a chained start: the next pass stored from m_f + 303, the pass schedule gives m_f + 302
   pass start on lms_enable rising: address 0 holds the cycle captured 9 edges after byte 3 of the write was sent, before the change reached the smp_clk side (a pass stores only cycles captured after its start)
   pass start on coef_enable rising: address 0 holds y -1340 of cycle 380081, set 26 gives -1439 (every word of a pass is filtered with its set)
   set change 12 cycles before a chained start: the pass of the new set stored from m_f + 302, the first cycle captured after its start is m_f + 310

With be5134c all 12 runs pass, coverage is 99.5% of lines and 98.8% of
branches, and mutants are caught 28 of 30 and 19 of 20 in control (the
survivors 4, 16 and 101 of the test plan). The only drawn mutant in the new
logic (start_hold bit 1 stuck at 0) is caught.

2 run21f
========

run21f is ``make signoff`` from a clean clone of be5134c with an empty
build folder and the locked limits beside it. During placement the checkout
was moved to 467d24e, which changes only the testbench and documents, so
that the sign-off runs the new bench sections. The flow's figures
(stage reports, slack on smp_clk) against run21e:

.. list-table:: run21f stage figures against run21e
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cell area (um2)
     - run21e setup / hold
   * - place
     - -1.9
     - -10.2
     - 11,631.1 (59.6%)
     - -0.7 / -9.2
   * - cts
     - -3.0
     - +4.1
     - 11,992
     -
   * - grt
     - -5.9 (TNS -54.7 ps)
     - +2.7
     - 12,048.9 (61.7%)
     - -5.0 / +3.1
   * - route
     - -20.9 (TNS -138.0 ps)
     - -4.3
     - 12,048.9 (61.7%)
     - -5.3 / -13.1
   * - eco
     - -6.5
     - -4.3
     - 12,058.3 (61.8%)
     - -1.7 / +4.0
   * - eco2
     - -0.1
     - -4.3
     - 12,058.3 (61.8%)
     - +4.6 / +3.9

Global routing ended with 0 overflow (469,480 um), detailed routing and
both ECO rounds with 0 router violations. The worst routed setup paths run
from the pass set register (u_coef0.upd_set[2] after synthesis) to the
update tap registers of coefficient set 1, and from cfg_set_select[2] to
filter taps; the first ECO round repaired them (262 nets changed).

The sign-off of run21f gave ``SIGNOFF FAIL dorsten_acq (not signed off):
29 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
levels``. Setup met by 3.5 ps (u_coef1 rdata_out[4] to taps[36]). Hold
missed at FF in both modes on one endpoint::

   hold/func/FF  -0.004244 ns (at least 0), taps[133]$_DFFE_PP_/QN to u_fir3.product_low[52]$_DFF_P_/SI; 1 of 14189 endpoints miss

Every other check passed, the lock, the bench with the new sections, LVS,
DRC and record included. ``make own-checks`` passed, the clock check with
its listed write_early miss (section 5).

3 Hold at a scan input
======================

The endpoint is the scan input of u_fir3.product_low[52], driven straight
by taps[133]'s QN over 94 um (the register stands at x = 108.5 um and its
scan successor at x = 14.2 um). It missed by 4.3 ps on the extracted
parasitics from detailed routing on, and both ECO rounds reported it met
after their repair and left it. In a session on run21f's 9_eco2 with the
round's own parasitics, ``repair_timing -hold`` printed::

   0 |       0 |       0 |            0 |    +0.0% |  -4.298 |  -4.298 | u_fir3.product_low[52]$_DFF_P_/SI
   final |   0 |       0 |            0 |    +0.0% |   1.137 |   0.000 | u_fir3.product_low[52]$_DFF_P_/SI

It changed no cell: its look at the driver's net replaced that net's
extracted parasitics (14.1 fF) by placement estimates (20.1 fF), which
slowed the path by 5.4 ps, and the endpoint then looked met. The ECO stage
now lists the endpoints that miss hold on the extracted parasitics before
repair, and gives each one that still hangs on the same net after repair
BUFx2_R buffers beside it, one for each 5 ps that it lacks to the 5 ps
margin, at most three (dcbbc6f). On the same database with the driver's
extracted parasitics, one buffer gave +1.1 ps and two gave +12.4 ps.
insert_buffer without a buffer name stopped with signal 11 (in
makeNewInstName), so the stage names the buffers.

4 run21g
========

run21g is run21f's build folder copied and moved to dcbbc6f, which makes
the ECO stage and every stage after it run again. Its first round found
five endpoints left by repair and buffered each with two buffers::

   eco: hold at u_fir3.product_low[52]$_DFF_P_/SI left by repair, -4.3 ps extracted, 2 buffers
   eco: hold at u_lms.g_snapshot[1].u_snapshot.u_ram/wd_in[21] left by repair, -1.9 ps extracted, 2 buffers
   eco: hold at u_lms.g_snapshot[1].u_snapshot.u_ram/wd_in[10] left by repair, -0.6 ps extracted, 2 buffers
   eco: hold at u_lms.g_snapshot[1].u_snapshot.u_ram/wd_in[16] left by repair, -0.1 ps extracted, 2 buffers
   eco: hold at u_lms.u_gradient.asym_part[0][155]$_DFF_P_/SI left by repair, -0.1 ps extracted, 2 buffers

.. list-table:: run21g ECO rounds
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cell area (um2)
     - Nets changed
   * - eco
     - -6.9
     - +5.0
     - 12,059.0 (61.8%)
     - 277, 0 router violations
   * - eco2
     - -0.0
     - +5.0
     - 12,059.0 (61.8%)
     - 17, 0 router violations

After the macro clocks, fill, GDS and view stages, ``make signoff``'s
sign-off gave ``SIGNOFF PASS dorsten_acq: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``, with the lock check, the bench with the
pass-start sections and the record check against runs/signoff.csv (run21e's
figures, all within 2%) included. ``make own-checks`` passed: XPROP PASS,
SCAN PASS, the target check with every item met, the area check, and the
clock check with its one listed miss (section 5). ``make signoff`` ended
with exit status 0.

Figures of that sign-off (report.json of the run) and of run21e:

==============================  ================================  ==============================
Item                            run21g                            run21e
==============================  ================================  ==============================
setup, functional, SS           +2.5 ps (u_coef2 rdata_out[28]    +2.4 ps
                                to taps[96])
hold, functional, SS / TT / FF  +18.0 / +9.6 / +2.2 ps            +18.8 / +9.7 / +2.7 ps
setup, shift, SS                +4,725.8 ps                       +4,719.7 ps
hold, shift, SS / TT / FF       +15.8 / +9.6 / +2.2 ps            +3.2 / +4.8 / +2.5 ps
clock pin slew at TT            31.6 ps, 0 of 6,836 pins over     32.7 ps
port skew, smp_clk, SS          19.1 ps (at most 40)              26.9 ps
power at the workload, TT       76.04 mW                          76.2 mW
static IR drop                  1.30% VDD, 1.10% VSS              1.19% VDD, 1.09% VSS
routing                         0 opens, 0 shorts, 0 violations,  0 opens, 0 shorts,
                                357,210 um of wire                355,388 um of wire
DRC                             0 violations (46 of 230 windows)  0 violations
die area                        20,869 um2 (at most 21,840)       20,869 um2
synthesized cells               62,959                            62,790
standard-cell area              9,504.9 um2                       9,491.4 um2
==============================  ================================  ==============================

The worst hold at FF in both modes is now req_wdata[52] to u_coef0's
wdata_in[52]. With the ten buffers of the hold step the standard-cell area
is 0.7 um2 above run21f's (9,504.2 um2). The own checks on the final
database gave an insertion delay of 309.2 ps, a skew of 58.6 ps over 6,475
balanced sinks (mean 284.1 ps), 2.42% hold buffers (3,150, 229.6 um2) and
13.99% SLVT instances (run21e: 303.6 ps, 54.8 ps, 2.23%, 14.31%).
doc/skew_schedule.* and doc/hold_buffers.* were written from run21g's
final database (``make schedule holdbuffers RUN_NAME=run21g``), and
run21g_final.png is its layout (``make image-final``).

5 Write and read clocks
=======================

The clock tree of the mended RTL put the write pins earlier than run21e's
did, 7.7 to 18.5 ps before the mean at FF before the macro clocks stage
(run21e: 2.2 to 6.8 ps before it, and set 3 3.9 ps after it). The stage's
Vt flavour step then gave (``macro clocks:`` lines of the stage's log, and
the final database in doc/skew_schedule.rst, section 4):

==========================  ==============  ==============  ======================
Write pin                   Before SS / FF  After SS / FF   Gate, buffer
                            (ps)            (ps)
==========================  ==============  ==============  ======================
u_coef0.u_mem.u_ram/wclk    -14.0 / -17.6   -2.8 / -14.1    ICGx4_SL, BUFx8_R
u_coef1.u_mem.u_ram/wclk    -14.8 / -18.5   +6.7 / -11.5    ICGx4_R, BUFx8_R
u_coef2.u_mem.u_ram/wclk    +0.6 / -7.7     +17.6 / -2.0    ICGx4_L, BUFx8_R
u_coef3.u_mem.u_ram/wclk    -8.6 / -14.6    +7.6 / -9.3     ICGx4_L, BUFx8_R
==========================  ==============  ==============  ======================

For sets 0, 1 and 3 no pair of flavours reaches the mean at FF (the
slowest, R and R, gives -10.6, -11.5 and -6.3 ps). For set 2 it gives
+26.8 / +0.9 ps with 0.0 ps of hold at the macro's pins, which the stage
does not take. R2-1 and R4-4 therefore stay open, with all four pins before the
mean at FF, and signoff/pending lists the figures under
check_clocks.write_early. The paths that the write pins of sets 1 to 3
capture meet setup by 18.9, 8.0 and 4.4 ps at SS (doc/skew_schedule.rst).

The read clocks came out of the tree at -73.9, -106.1 and -107.8 ps against
the schedule of -70, -72 and -87 ps. The read clock step moved them to
-66.6, -88.3 and -90.3 ps on the final database, with 11 and 9 data cells
to SL for sets 2 and 3: sets 1 and 3 lie within 3.4 ps of their schedule,
and set 2 lies 16.3 ps early, so R4-3 is met for two of the three read
clocks (run21e: sets 1 and 2, with set 3 18.9 ps early).

6 What stays open
=================

- R2-1 and R4-4 (section 5): every write pin before the mean at FF, by
  2.0 to 14.1 ps; listed in signoff/pending.
- R4-3 (section 5): set 2's read clock 16.3 ps early of its schedule.
- The hold step of dcbbc6f acted in run21g's first ECO round only, on five
  endpoints. Its count of one buffer for each 5 ps rests on one trial on
  run21f's database, and an endpoint whose net repair changed but left
  short is not covered by it.
- run21g is not a clean run: it reused run21f's build up to detailed
  routing, on the same commit's RTL and flow for those stages. A clean
  ``make signoff`` of dcbbc6f or later has not been run.
- The ECO stage's whole-block fallback is not proven in the ECO's own
  session (runs/run21e.rst, section 1); neither run needed it.
