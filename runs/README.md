# Run records

Each run that decided something has a record in this folder. The table lists
every run of the flow so far, with the stage it reached. Slack is the worst
at the slow corner (SS) for setup and the fast corner (FF) for hold, on
smp_clk, with ideal clocks before the clock tree. Area is the standard-cell
area that the placer reports.

| Run | Commit | TAPS | Stage | WNS (ps) | TNS (ns) | Hold (ps) | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| synth-5 | 48c1fdc | 5 | synthesis | | | | | | 10,757 | size_taps.rst |
| place-5 | caff634 | 5 | placement | -91.0 | -86.5 | -9.5 | not routed | not routed | 15,325 (61.8%) | place_first.rst |
| synth-3 | dd14a86 | 3 | synthesis | | | | | | 8,070 | size_taps.rst |
| place-3 | dd14a86 | 3 | placement | -32.0 | -4.0 | -9.0 | not routed | not routed | 11,914 (60.0%) | place_first.rst |
| place-3b | db81cbc | 3 | placement | -43.1 | -1.0 | -8.6 | not routed | not routed | 11,902 (60.3%) | place_first.rst |
| cts-3b | db81cbc | 3 | clock tree (scratch) | -97 | -16.0 | +2.9 | not routed | not routed | +1.7% hold buffers | place_first.rst |
| place-3c | 2c39454 | 3 | placement | -122.9 | -64.6 | -8.6 | not routed | not routed | 11,962 (61.0%) | place_pipelined.rst |
| place-3d | 78864bc | 3 | placement | -0.3 | -0.0 | -9.8 | not routed | not routed | 11,951 (58.4%) | place_pipelined.rst |
| cts-3d-a | afe9b84 | 3 | clock tree | -50.1 | -1.93 | +5.0 | not routed | not routed | 12,331 | cts_tree.rst |
| cts-3d-b | d3c511a | 3 | clock tree | -51.1 | -2.15 | +4.1 | not routed | not routed | 12,338 | cts_tree.rst |
| cts-3d-c | 0919d97 | 3 | clock tree | -24.7 | -0.25 | +5.0 | not routed | not routed | 12,347 | cts_tree.rst |
| cts-3d-d | scratch | 3 | clock tree (outside make) | -0.85 | -0.002 | +4.9 | not routed | not routed | 12,345 | cts_tree.rst |
| grt-1 | e6a6ae4 | 3 | global route | -62.0 | -2.50 | -5.1 | 0 | | 12,399 (60.6%) | route_first.rst |
| route-1 | aeef51e | 3 | routed, ECO, GDS, sign-off | -52.4 | -1.82 | -9.2 (func), -67.7 (shift) | 0 | 0 router, 0 DRC | 12,411 (60.7%) | route_first.rst |
| tree-x (5 trees) | scratch | 3 | clock tree only, on route-1's placement (outside make) | | | | not routed | not routed | 282.8 to 292.6 ps mean smp_clk arrival (estimates) | clock_tree_closure.rst |
| tree-x-firm30 | 14ae794 | 3 | clock tree only, on route-1's placement (outside make) | | | | not routed | not routed | 267.2 ps mean, 291 ps latest balanced (estimates) | clock_tree_closure.rst |
| cts-r1p | 14ae794 | 3 | clock tree with repair, on route-1's placement (outside make) | -0.66 | -0.002 | +4.0 | not routed | not routed | 12,267 | clock_tree_closure.rst |
| eco-x | fc00214 | 3 | ECO repair on route-1's routed database, not rerouted | -58.1 | | +2.0 | | | 153 hold buffers, 9 slew repairs | closure_setup.rst |
| place-c0 | ef4061b | 3 | placement, frozen RTL, balanced chains | -536.2 (lockup latch) | -0.54 | -9.1 | not routed | not routed | 11,927 (58.3%) | closure_setup.rst |
| closure-1 place | 5d7e282 | 3 | placement, changed RTL, balanced chains | -5.1 | -0.017 | -9.5 | not routed | not routed | 12,048 (58.9%) | closure_setup.rst |
| closure-1 cts | 5d7e282 | 3 | clock tree, early read clocks | -1.75 | -0.002 | +4.8 | not routed | not routed | 12,332 | clock_tree_closure.rst |
| closure-1 grt | 5d7e282 | 3 | global route | -23.7 | -0.067 | -3.8 | 0 | | 12,391 (60.6%) | closure_setup.rst |
| closure-1 route | 6b22f91 | 3 | detailed route | -1.95 | about 0 | -16.3 | 0 | 0 router | 12,391 (60.6%) | closure_setup.rst |
| closure-1 eco | 76b1ab8 | 3 | routed ECO round 1 (a first try at 6b22f91 stopped with DRT-0206) | +4.5 | 0 | -4.7 | 0 | 0 router | 12,421.6 (60.7%) | closure_hold.rst |
| closure-1 eco2 | b18d81d | 3 | routed ECO round 2 (a first try crashed in setup repair), fill, GDS, views, sign-off | +4.5 | 0 | +0.3 (shift, FF) | 0 | 0 router, 0 DRC | 12,425.2 (60.8%) | closure_hold.rst |
| xs | 9493593 (flow), closure-1 placement | 3 | clock tree and global route with macro pins on their own buffers and long leaves split (outside make) | -44.7 (global route) | -0.282 | +1.8 | 0 | not routed | 12,389 (60.6%) | clock_tree_closure.rst |
| release-1 place | 9493593 | 3 | placement (clean checkout, `make signoff`) | -5.1 | -0.017 | -9.5 | not routed | not routed | 12,048 (58.9%) | release_1.0.rst |
| release-1 cts | 9493593 | 3 | clock tree, macro pins on own buffers, 4 leaves split | -1.94 | -0.004 | +3.2 | not routed | not routed | 12,332 | clock_tree_closure.rst |
| release-1 grt | 9493593 | 3 | global route | -44.7 | -0.282 | +1.8 | 0 | | 12,389 (60.6%) | release_1.0.rst |
| release-1 route | 9493593 | 3 | detailed route | -14.8 | -0.055 | -15.2 | 0 | 0 router | 12,389 (60.6%) | release_1.0.rst |
| release-1 eco | 9493593 | 3 | routed ECO round 1 | +4.9 | 0 | +1.6 | 0 | 0 router | 12,411.7 (60.7%) | release_1.0.rst |
| release-1 eco2 | 9493593 | 3 | routed ECO round 2, macro clocks (0 pins moved), fill, GDS, views, sign-off | +4.9 | 0 | +4.3 (both modes, FF) | 0 | 0 router, 0 DRC | 12,413.7 (60.7%) | release_1.0.rst |
| release-1b | 33915f7 | 3 | `make signoff` on release-1's build folder (no stage rebuilt): SIGNOFF PASS, own checks passed | +4.9 | 0 | +4.3 (both modes, FF) | 0 | 0 router, 0 DRC | 12,413.7 (60.7%) | release_1.0.rst |
| release 1.0 | a03a792 | 3 | `make signoff` from a clean checkout and an empty build folder, 249 min: SIGNOFF PASS (30 passed, lock included), own checks passed | +4.9 | 0 | +4.3 (FF) | 0 | 0 router, 0 DRC | as release-1 | release_1.0.rst |
| trial-1 | working tree (first rev 2.0 RTL) | 3 | placement | -106.0 | -23.69 | -8.4 | not routed | not routed | 11,603.9 (56.7%) | rev2_trials.rst |
| trial-1 | working tree | 3 | clock tree | -39.1 | -1.20 | +4.7 | not routed | not routed | | rev2_trials.rst |
| trial-1 | working tree | 3 | global route | -50.0 | -1.88 | +1.4 | 0 | | 11,989.7 (58.6%) | rev2_trials.rst |
| trial-2 | working tree (loop fix, scan order) | 3 | placement, stopped in repair_timing after 40 min (WNS -231.6 at ideal clocks) | | | | not routed | not routed | | rev2_trials.rst |
| rev2-1 place | 426b8fc | 3 | placement (clean checkout, `make signoff`; read clocks at their scheduled latencies) | +0.1 | 0 | -9.4 | not routed | not routed | 11,653.8 (57.0%) | rev2_run1.rst |
| rev2-1 cts | 426b8fc | 3 | clock tree | -1.69 | -0.003 | +3.9 | not routed | not routed | 11,997 | rev2_run1.rst |
| rev2-1 grt | 426b8fc | 3 | global route | -47.0 | -0.304 | -0.6 | 0 | | 12,075.4 (59.0%) | rev2_run1.rst |
| rev2-1 route | 426b8fc | 3 | detailed route | -38.4 | -0.289 | -6.4 (func), -14.4 (shift) | 0 | 0 router | 12,075.4 (59.0%) | rev2_run1.rst |
| rev2-1 eco | 426b8fc, ECO stage rerun at eba47c9 | 3 | routed ECO round 1: stopped on DRT-1231 (u_lms.u_update.minuend[3]/SE), then 2 router violations after a full reroute | -21.6 (estimates) | | +5.0 (estimates) | | 2 router | | rev2_run1.rst |
| anc1, anc2, anc3 | scratch, rev2-1's 4_scan.odb | 3 | global placement with filter registers anchored (outside make), judged before repair | -106.4, -136.1, -109.2 (worst into filter products) | | | not routed | not routed | | rev2_closure.rst |
| grt-ra | 3fffb56 (flow/grt.tcl), rev2-1's clock tree | 3 | global route, critical nets resistance-aware (outside make) | -14.6 | -0.071 | +4.6 | 0 | | 12,052.1 (58.9%) | rev2_closure.rst |
| grt-ra route | 3fffb56 | 3 | detailed route (outside make) | +3.7 | 0 | -5.7 (func), -13.9 (shift) | 0 | 0 router | 12,052.1 (58.9%) | rev2_closure.rst |
| grt-ra eco-w | 9e5139c | 3 | routed ECO round 1, every wire removed, whole global route (outside make) | -20.1 | -0.043 | -9.3 | | 0 router | 12,068.5 (59.0%) | rev2_closure.rst |
| grt-ra eco-i | 5676a99 | 3 | routed ECO round 1, incremental global route (outside make) | +6.5 | 0 | +2.8 | | 0 router | 12,068.5 (59.0%) | rev2_closure.rst |
| rel21 place | 9e5139c | 3 | placement (clean checkout, `make signoff`) | +0.1 | 0 | -9.4 | not routed | not routed | 11,653.8 (57.0%) | rev2_closure.rst |
| rel21 grt | 9e5139c | 3 | global route, critical nets resistance-aware | -14.6 | -0.071 | +4.6 | 0 | | 12,052.1 (58.9%) | rev2_closure.rst |
| rel21 route | 9e5139c | 3 | detailed route | +3.7 | 0 | -5.7 (func), -13.9 (shift) | 0 | 0 router | 12,052.1 (58.9%) | rev2_closure.rst |
| rel21 eco | 5676a99 (clone moved before the ECO stage) | 3 | routed ECO round 1, incremental | +6.5 | 0 | +2.8 | 0 | 0 router | 12,068.5 (59.0%) | rev2_closure.rst |
| rel21 eco2 | 5676a99 | 3 | routed ECO round 2, macro clocks (0 pins moved), fill, GDS, views, sign-off: SIGNOFF FAIL (equiv, rtl, gatesim, power, ir, drc, record), 165 min | +6.5 (sign-off) | 0 | +2.7 (sign-off, FF) | 0 | 0 router, 2 DRC markers (M6.W.3) | 12,068.7 (59.0%) | rev2_closure.rst |
| rel21 corrected copy | rel21's final database with two buffer inputs reconnected (outside make) | 3 | `signoff run --only equiv,rtl,gatesim,power,ir`: 5 passed, 76.22 mW, IR drop 1.14% | | | | | | | rev2_closure.rst |
| rel22 place | 6f36d7e | 3 | placement (clean checkout, `make signoff`; scan order keeps every functional driver) | +0.1 | 0 | -9.4 | not routed | not routed | 11,653.0 (57.0%) | rev2_closure.rst |
| rel22 grt | 6f36d7e (clone moved to f49fc29 during placement) | 3 | global route | -3.5 | -0.031 | +4.7 | 0 | | 12,052.9 (58.9%) | rev2_closure.rst |
| rel22 route | f49fc29 (M6 trunk width) | 3 | detailed route | -2.6 | -0.004 | -5.6 (func), -5.6 (shift) | 0 | 0 router | 12,052.9 (58.9%) | rev2_closure.rst |
| rel22 eco | f49fc29 | 3 | routed ECO round 1, 434 nets changed; the run ended here with the session | +5.5 | 0 | +2.7 | 0 | 0 router | | rev2_closure.rst |
| rel23 place | 1fa63f4 | 3 | placement (clean checkout, `make signoff`, release 2.0) | +0.1 | 0 | -9.4 | not routed | not routed | 11,653.0 (57.0%) | release_2.0.rst |
| rel23 grt | 1fa63f4 | 3 | global route | -3.5 | -0.031 | +4.7 | 0 | | 12,052.9 (58.9%) | release_2.0.rst |
| rel23 route | 1fa63f4 | 3 | detailed route | -2.6 | -0.004 | -5.6 (func), -5.6 (shift) | 0 | 0 router | 12,052.9 (58.9%) | release_2.0.rst |
| rel23 eco | 1fa63f4 | 3 | routed ECO round 1, 434 nets changed | +5.5 | 0 | +2.7 | 0 | 0 router | 12,068.5 (59.0%) | release_2.0.rst |
| rel23 eco2 | 1fa63f4 | 3 | routed ECO round 2 (16 nets), macro clocks (0 pins moved), fill, GDS, views, sign-off: SIGNOFF PASS (30 passed), release bars PASS, 190 min | +5.5 (sign-off) | 0 | +3.0 (sign-off, FF) | 0 | 0 router, 0 DRC | 12,069.1 (59.0%) | release_2.0.rst |
| run21a | 262aaa3 | 3 | release 2.1 outline, clean checkout, `make signoff`: synthesis to placement (the clock tree stage stopped with EST-0104) | -1.0 | -0.002 | -10.1 | not routed | not routed | 11,664.8 (59.8%) | run21.rst |
| run21b cts | 96bcdf5, run21a's placement | 3 | clock tree, write clock buffers (attempt 1), read offsets scheduled at -95, -96, -98 ps | -1.1 | -0.004 | +4.9 | not routed | not routed | 12,005 | run21.rst |
| run21b grt | 96bcdf5 | 3 | global route | -3.6 | -0.021 | +3.9 | 0 | | 12,058.8 (61.8%) | run21.rst |
| run21b route | 96bcdf5 | 3 | detailed route | -17.9 | -0.066 | -10.5 | 0 | 0 router | 12,058.8 (61.8%) | run21.rst |
| run21b eco | 451bc33 (flow/eco.tcl) | 3 | routed ECO round 1: GRT-0703 twice, then 385 router violations after a DRT-1231 recovery; the run ended here | +5.9 (estimates) | | +5.0 (estimates) | | 385 router | | run21.rst |
| run21c place | 7894cdd (set 3 moved) | 3 | placement, clean checkout | -0.7 | -0.001 | -9.2 | not routed | not routed | 11,633.5 (59.6%) | run21.rst |
| run21c cts | b13edc1, run21c's placement | 3 | clock tree, sized schedule, strong write buffers (attempt 2) | -4.8 | -0.014 | +4.7 | not routed | not routed | 11,980 | run21.rst |
| run21c grt | b13edc1 | 3 | global route | -2.4 | -0.016 | +1.2 | 0 | | 12,027.2 (61.6%) | run21.rst |
| run21c route | b13edc1 | 3 | detailed route | +0.4 | 0 | -12.4 | 0 | 0 router | 12,027.2 (61.6%) | run21.rst |
| run21c eco | 451bc33 (flow/eco.tcl) | 3 | routed ECO round 1: 37 router violations after a DRT-1231 recovery | +5.8 (estimates) | | +5.0 (estimates) | | 37 router | | run21.rst |
| run21c eco (trials) | 3906b69's first version, uncommitted | 3 | routed ECO round 1 again: named nets' wires removed twice, then every wire with the guides kept | +5.8 (estimates) | | +5.0 (estimates) | | 37 router | | run21e.rst |
| run21d eco (trials) | 3906b69 and trial steps, uncommitted | 3 | run21c's round with one free site beside new cells (39 router), with changed cells moved a row (37), with new guides near the violations (DRT-1231, then 110 after a whole-block route in the same session) | +5.8 (estimates) | | +5.0 (estimates) | | 37 to 110 router | | run21e.rst |
| run21d whole | 3906b69 (whole-block step alone) | 3 | run21c's round's placement, global and detailed route of the whole block in a session of its own | -17.5 | | -4.85 | 0 | 0 router | | run21e.rst |
| run21e place | a1e12c6 | 3 | placement, clean checkout, `make signoff` | -0.7 | | -9.2 | not routed | not routed | 11,633.3 (59.6%) | run21e.rst |
| run21e grt | a1e12c6 | 3 | global route | -5.0 | -0.047 | +3.1 | 0 | | 12,028.6 (61.6%) | run21e.rst |
| run21e route | a1e12c6 | 3 | detailed route | -5.3 | -0.005 | -13.1 | 0 | 0 router | 12,028.6 (61.6%) | run21e.rst |
| run21e eco | 3906b69 | 3 | routed ECO round 1, 463 nets changed | -1.7 | -0.002 | +4.0 | | 0 router | 12,045.4 (61.7%) | run21e.rst |
| run21e eco2 | 3906b69 | 3 | routed ECO round 2, 41 nets changed | +4.6 | 0 | +3.9 | | 0 router | 12,045.5 (61.7%) | run21e.rst |
| run21e final | 943eea4, a72210d (GDS) | 3 | macro clocks (read clock step, 34 data cells to SL), fill, GDS, views, sign-off | +2.4 | 0 | +2.7 | | see run21e.rst | 12,045.5 (61.7%) | run21e.rst |
| run21f place | be5134c | 3 | placement, clean checkout, `make signoff`, LMS pass start mended | -1.9 | -0.003 | -10.2 | not routed | not routed | 11,631.1 (59.6%) | run21f.rst |
| run21f grt | be5134c | 3 | global route | -5.9 | -0.055 | +2.7 | 0 | | 12,048.9 (61.7%) | run21f.rst |
| run21f route | be5134c | 3 | detailed route | -20.9 | -0.138 | -4.3 | 0 | 0 router | 12,048.9 (61.7%) | run21f.rst |
| run21f eco | be5134c | 3 | routed ECO round 1, 262 nets changed | -6.5 | -0.015 | -4.3 | | 0 router | 12,058.3 (61.8%) | run21f.rst |
| run21f eco2 | be5134c | 3 | routed ECO round 2, 17 nets changed | -0.1 | -0.000 | -4.3 | | 0 router | 12,058.3 (61.8%) | run21f.rst |
| run21f final | be5134c, 467d24e (sign-off) | 3 | macro clocks, fill, GDS, views, sign-off (SIGNOFF FAIL on hold at one scan input) | +3.5 | 0 | -4.2 | | 0 DRC, LVS passed | 12,058.3 (61.8%) | run21f.rst |
| run21g eco | dcbbc6f | 3 | run21f's build from the ECO stage on, routed ECO round 1 with the hold step (10 buffers), 277 nets changed | -6.9 | -0.015 | +5.0 | | 0 router | 12,059.0 (61.8%) | run21f.rst |
| run21g eco2 | dcbbc6f | 3 | routed ECO round 2, 17 nets changed | -0.0 | -0.000 | +5.0 | | 0 router | 12,059.0 (61.8%) | run21f.rst |
| run21g final | dcbbc6f | 3 | macro clocks (read clock step, 20 data cells to SL), fill, GDS, views, sign-off: SIGNOFF PASS, own checks pass | +2.5 | 0 | +2.2 | | 0 DRC, LVS passed | 12,059.0 (61.8%) | run21f.rst |

Release 2.1's outline is recorded in floorplan_2.1.rst, with rel23's
density and congestion maps (rel23_density.png, rel23_congestion.png, made
by `make maps`) that decided where its width was taken. Its utilization
column counts against its own, 4.6% smaller core.

The layout picture of place-3 is place.png, and that of rel23 (release 2.0)
is final.png (flow/image.tcl of `make image-final`, resized to 1400 pixels
with ImageMagick's convert). run21e_final.png and run21g_final.png are
the final databases of run21e and run21g (release 2.1's outline), made the
same way.
place_units.png shows closure-1's placement (5_place.def) with the cells
coloured by unit, made by `make place-units RUN_NAME=closure-1`. Synthesis
flattens the hierarchy, so only registers keep a unit's name (7,126 of
72,808 cells). Every other cell takes the unit of the nearest named cell in
the netlist, and 306 cells reach none.
Slack after the clock tree is with propagated clocks; the figures of
route-1 and of the last rows of closure-1 and release-1 are the sign-off
run's, on its own extraction. Closure-1's sign-off run used the configuration of 2d1eee7.
The stages of closure-1 up to global route were built with the lockup
latches' functional paths cut; 6b22f91 and 337af98 bounded them and
disabled the latch's D to Q arc, so `make` would build those stages again
from the current files.

Revision 2.0 adds three records that are not flow runs: lms_study_2.rst
(the LMS study that set the estimator's constants), scan_order.rst (the
scan order by placed location, measured on release-1's placement) and
rev2_trials.rst (the trial placements of the revision 2.0 RTL, made on
copies of the working tree rather than on commits).
