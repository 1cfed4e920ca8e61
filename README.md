# Dorsten-ACQ

Dorsten-ACQ is the interleave-correction and fine-trigger engine of one
oscilloscope channel, implemented as one flat ASAP7 block at 1.25 GHz. Four
10-bit sub-converter samples enter on the west edge in every smp_clk cycle,
are corrected by four per-phase FIR filters whose taps a background LMS
estimator adapts, and leave on the east edge as four 12-bit samples, 15 cycles
later. A level-crossing trigger with hysteresis places each accepted crossing
to 1/256 sample, a three-tap polyphase resampler shifts the stream from that
trigger on, and a trigger record leaves on the north edge on tb_clk. A
byte-wide register ring on ring_clk configures the block and reads back its
nine SRAM macros.

![Routed block](runs/final.png)

## Releases

The releases of the block are listed below with the commit that builds each
of them. A checkout of a release commit builds that release with `make
signoff` into an empty build folder.

| Release | Commit | Estimator | State |
|---|---|---|---|
| 1.0 | a03a792 | release 1.0 gradient rule (error times corrected sample) | signed off |
| 2.0 | 1fa63f4 | per-phase statistics with normalised steps and tap fractions (specification, section 4) | signed off |
| 2.1 | not cut | as release 2.0, on a core sized for 53% utilization (specification, section 9) | in development, see Status of release 2.1 |

Release 1.0 is commit a03a792. `make signoff` from a clean checkout of it,
with an empty build folder and the locked limits beside it, gave
`SIGNOFF PASS dorsten_acq: 30 passed; not applicable: frozen, antenna,
rebuilt, levels` with the lock check included, and every own check passed,
in 249 minutes. Its figures equal those of release-1 (runs/release_1.0.rst
records release-1, the first run from an empty
build folder, on commit 9493593, whose RTL and flow a03a792 keeps). The RTL
was frozen at commit 78864bc (runs/freeze.rst). Two changes after the
freeze, the coefficient saturation (5adcfb7) and the LMS sum blocks
(f7c823c), give route-1's loop report as their reason
(runs/closure_setup.rst), and the outline stayed that of the freeze.

Release 2.0 is commit 1fa63f4. Revision 2.0 replaces the estimator's
statistics and update, and keeps the ports, ring protocol, macros, latency,
clocks, floorplan regions and outline of release 1.0. `make signoff` from a
clean checkout of 1fa63f4 (run rel23), with an empty build folder and the
locked limits beside it, gave `SIGNOFF PASS dorsten_acq: 30 passed; not
applicable: frozen, antenna, rebuilt, levels` with the lock check included,
in 190 minutes, and `signoff run signoff/dorsten_acq.toml --release` on the
same checkout and build gave SIGNOFF PASS with the release flag set
(runs/release_2.0.rst). Of the own checks, four passed and the target check
printed one miss, its listed utilization row (50.6% at the floorplan
against 53% +- 2, in signoff/pending), which it does not count as a
failure.

## Targets

The targets of the statement of work and the figures of release 2.0,
measured on run rel23 (a clean checkout of 1fa63f4), are listed below. Each
figure names the check that made it (runs/release_2.0.rst). Release 1.0's
figures are in runs/release_1.0.rst.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| smp_clk setup at SS, 5% OCV | WNS >= 0 at 0.8 ns | +5.5 ps (functional), +4,709.5 ps (shift) | rel23, signoff slack | closed |
| hold at SS and FF, both modes | WNS >= 0 | +19.1 / +3.0 ps functional, +10.3 / +3.0 ps shift | rel23, signoff slack | closed |
| slew, capacitance, fanout | Liberty and SDC limits | no violation at any corner | rel23, signoff electrical | closed |
| clock pin slew at TT | 60 ps | 36.6 ps, 0 of 6,832 pins over | rel23, signoff clocks | closed |
| smp_clk insertion delay at SS | 350 ps | 320.0 ps, mean 283.8 ps (plan 300 ps) | rel23, flow/check_clocks.tcl | closed |
| skew among balanced sinks | 80 ps | 68.5 ps (plan 60 ps) | rel23, flow/check_clocks.tcl | closed |
| scheduled offsets | 120 ps | -95.4 to -98.6 ps (3 read clocks) | rel23, flow/check_clocks.tcl, doc/skew_schedule.rst | closed |
| sample latency | at most 16 cycles | 15 cycles | rel23, signoff bench | closed |
| throughput | 4 samples per cycle | 4.000 | rel23, signoff bench | closed |
| hold buffers | 8% of cell area | 2.25% (2,940 buffers, 214.3 um2) | rel23, doc/hold_buffers.rst | closed |
| SLVT share | 35% of instances | 14.2% (10,529 of 74,077) | rel23, flow/check_area.tcl | closed |
| die area | at most 21,840 um2 | 21,837 um2 (230.418 x 94.770 um) | rel23, signoff goals | closed |
| floorplan utilization | 53% +- 2 | 50.6% (outline of release 1.0 kept) | rel23, flow/check_targets.tcl | open, listed in signoff/pending |
| placed standard cells | reported | 74,077 instances without 249,054 fill and 3,948 tap cells, 9 macros | rel23, final.def | |
| scan chains | longest at most 1.02 x mean | 853 x 7 and 852, 4 lockup latches | rel23, flow/check_targets.tcl | closed |
| power at the workload | reported | 76.2 mW | rel23, signoff power | |
| static IR drop | 3% per rail | 1.14% VDD, 1.11% VSS | rel23, signoff ir | closed |
| DRC, LVS, routing | no marker | 0 violations, passed | rel23, signoff drc, lvs, routing | closed |

The figures of the SRAM macros rest on their typical-only timing views and
are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, package dorsten_pkg |
| models/ | simulation models of the register-file macros |
| model/ | bit-exact reference model and the LMS study |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | Yosys and OpenROAD stage scripts, target check, picture |
| tests/ | the project's own checks and their fault inputs |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, review table, test plan |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, GNU make and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/dorsten_acq.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement
(`make gplace`, which stops on an SDC name that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply pin), the
floorplan and scan target check on that database and on two damaged copies
(a pin on the wrong edge, a split tb_clk scan run) that must each fail, and `signoff run --early` on the globally placed database. Its
last line counts the steps that passed. Coverage (90% of lines and branches)
is part of it from the RTL freeze on.

The flow stages are `make synth floorplan pdn scan place cts grt route eco
fill gds views`, each with a database or view under build/dorsten_acq/, and
each run again only when the content of its inputs changes. `make signoff`
rebuilds everything from a clean checkout to GDS and the hand-off views,
runs the whole `signoff run signoff/dorsten_acq.toml`, and then the
project's own checks (`make own-checks`):

| Check | Command | Target |
|---|---|---|
| four-state reset simulation (Icarus) | `tests/xprop/run.sh` | no control or valid output unknown after reset |
| scan shift through all eight chains | `tests/scan/run.sh` | every chain shifts its length, no X |
| floorplan and scan targets | `flow/check_targets.tcl` | aspect, utilization, keep-outs, pin sides, macro orientation and logic side, chains (longest at most 1.02 times the mean, at most two tree boundaries each), layers |
| smp_clk tree on extracted parasitics at SS | `flow/check_clocks.tcl` | insertion 350 ps, skew 80 ps, offsets 120 ps; coefficient write clocks behind their own write gate (write_gates), none before the balanced mean (write_early) and none more than 30 ps after it (write_late), at SS and FF |
| cell shares | `flow/check_area.tcl` | hold buffers 8% of cell area, SLVT 35% of instances, utilization reported |

Each own check has a fault case that must make it fail (`make
check-targets-fault check-clocks-fault check-area-fault`, and the [[fault]]
entries of the sign-off configuration). The target and clock checks also
read rows `check_targets.ITEM` and `check_clocks.ITEM` of signoff/pending:
a listed miss still prints FAIL with its reason but does not fail the
check, and a row whose item passes fails it (tried once for each: a row for
aspect_ratio on the globally placed database of 426b8fc, and a row for skew
on rel23's final database, each failed as it must). `make loops` reports the loop,
divider and east port paths of the final database. The LMS study runs with
the command given in the specification, section 10.

The block is flat, so the sign-off timing is flat timing of the whole
block; no hierarchy is timed separately.

## Status of release 2.1

Release 2.1 puts revision 2.0 on a core sized for 53% utilization, with the
coefficient write clocks placed in a window after the balanced mean and the
read clock offsets sized from a routed run of the new outline. Its RTL is
that of release 2.0 with one change in the start of an LMS pass
(specification, section 4.2): a status answer never delays a pass, and a
pass that starts from idle, or with another set than the pass before,
stores only cycles captured after its start edge, which the filter has
processed with its set. The testbench has pass-start sections in `test=lms`
for both rules (doc/test_plan.rst), and each of them fails against the RTL
of release 2.0. Both modes' constraints and the limits are those of release
2.0, and the reference model and the limits pass the lock check (`signoff
lock`). Release 2.1 is not cut yet.

- Outline (runs/floorplan_2.1.rst, specification section 9): 4,093 sites
  by 327 rows, a core of 221.022 x 88.290 um and a die of 225.342 x
  92.610 um (20,869 um2 against 21,837), 53.1% at the floorplan and 2.503
  to 1. The straps keep their pitch and offsets. The width came out of the
  snapshot channels, where rel23's density and congestion maps
  (runs/rel23_density.png, runs/rel23_congestion.png, `make maps`) show
  the least demand. Coefficient set 3 stands 6 um further east than in
  release 2.0, with an 18 um channel, so that its logic lies on its pin
  side. Pins keep their edges, order and layers. The aspect and
  utilization rows pass in `make ci`, and signoff/pending lists only the
  write window's miss (below).
- Flow: a buffer behind each coefficient write gate, chosen by cell and
  place for the write window; the read offset buffer's cell chosen for the
  scheduled offset; a Vt flavour step after the routed ECO that moves the
  write and read clock pins towards their targets without new wires,
  keeping every path of the macro at 2 ps of setup and hold, where a read
  clock's flavour costs setup by taking the SL flavour on its loop paths,
  and reading the ECO round's SPEF; each corner reads the extracted SPEF
  on its own in the route, ECO, fill and report stages. Routed ECO rounds
  keep their buffers, pass a DRT-1231 stop by routing the named instance's
  nets again, fall back to a whole-block route, and buffer each hold
  endpoint that the extraction fails and that repair leaves on its net
  (runs/run21f.rst, section 3). `make loops` gives each coefficient set's
  loop and read address slack, and `make schedule` each macro clock pin's
  slew and captured slack.
- The clock check judges the write window as write_early and write_late
  (every coefficient write pin between the balanced mean and 30 ps after
  it at SS and at FF) and write_gates (each behind its own write gate),
  with the fault cases late_write_clock and ungated_write_clock
  (`make check-clocks-fault`, [[fault]] entries).
- Runs: runs/run21.rst, runs/run21e.rst and runs/run21f.rst, with the
  stage table in runs/README.md. run21f is `make signoff` from a clean
  clone of be5134c, the first commit with the mended RTL, with the checkout
  moved to 467d24e (testbench and documents only) before its sign-off. It
  failed sign-off on hold alone, -4.2 ps at FF on one scan input that both
  ECO rounds had left (runs/run21f.rst, sections 2 and 3). run21g is
  run21f's build moved to dcbbc6f, which buffers such endpoints, from the
  ECO stage on.
- run21g's sign-off, the plain `signoff run` of `make signoff`: `SIGNOFF
  PASS dorsten_acq: 30 passed; not applicable: frozen, antenna, rebuilt,
  levels`, with the lock check and the record check against
  runs/signoff.csv (run21e's figures) included. `make own-checks` passed:
  the reset and scan simulations, the target and area checks, and the
  clock check with one listed miss (write_early, below). `make signoff`
  ended with exit status 0 (runs/run21f.rst, section 4).

| Target | Limit | run21g (not a release run) | Check |
|---|---|---|---|
| smp_clk setup at SS, 5% OCV | WNS >= 0 at 0.8 ns | +2.5 ps (functional), +4,725.8 ps (shift) | signoff slack |
| hold, both modes | WNS >= 0 | +2.2 ps functional at FF, +2.2 ps shift at FF | signoff slack |
| slew, capacitance, fanout | Liberty and SDC limits | no violation at any corner | signoff electrical |
| clock pin slew at TT | 60 ps | 31.6 ps, 0 of 6,836 pins over | signoff clocks |
| smp_clk insertion delay at SS | 350 ps | 309.2 ps, mean 284.1 ps | flow/check_clocks.tcl |
| skew among balanced sinks | 80 ps | 58.6 ps | flow/check_clocks.tcl |
| scheduled offsets | 120 ps | -66.6, -88.3, -90.3 ps (scheduled -70, -72, -87) | flow/check_clocks.tcl, doc/skew_schedule.rst |
| write clocks | 0 to 30 ps after the mean at SS and FF | -2.8 / -14.1, +6.7 / -11.5, +17.6 / -2.0, +7.6 / -9.3 ps | flow/check_clocks.tcl (write_early listed) |
| sample latency, throughput | 16 cycles, 4 samples a cycle | 15 cycles, 4 | signoff bench |
| hold buffers | 8% of cell area | 2.42% (3,150 buffers, 229.6 um2) | flow/check_area.tcl |
| SLVT share | 35% of instances | 14.0% (10,389 of 74,274) | flow/check_area.tcl |
| die area | at most 21,840 um2 | 20,869 um2 (225.342 x 92.610 um) | signoff goals |
| floorplan utilization | 53% +- 2 | 53.1% | flow/check_targets.tcl |
| power at the workload | reported | 76.0 mW | signoff power |
| static IR drop | 3% per rail | 1.30% VDD, 1.10% VSS | signoff ir |
| DRC, LVS, routing | no marker | 0 violations, passed | signoff drc, lvs, routing |

The figures name run21g, whose checkout for the ECO stage and every later
stage was dcbbc6f. Its stages up to detailed routing are run21f's, from a
clean clone of be5134c, whose RTL and stage files for those stages
dcbbc6f keeps.

- Open: R2-1 and R4-4, the write window. After three attempts on run21e
  (runs/run21.rst, section 4; runs/run21e.rst, section 3) set 2 was 0.2 ps
  before the mean at FF. On run21g's clock tree the write pins arrive
  earlier before the flavour step, and after it every one of them stays
  before the mean at FF, by 2.0 to 14.1 ps (runs/run21f.rst, section 5).
  Listed in signoff/pending under check_clocks.write_early.
- Open: R4-3 for set 2. The read clocks lie at -66.6, -88.3 and -90.3 ps
  against -70, -72 and -87 ps scheduled (runs/run21f.rst, section 5).
- Open: the ECO stage's whole-block route fallback is not proven in the
  ECO's own session (runs/run21e.rst, section 1).
- Open: release 2.1 is not cut. Its release run (`make signoff` from a
  clean checkout, then `signoff run --release`) has not been made.
- doc/skew_schedule.* and doc/hold_buffers.* give run21g's figures.

## Status of release 2.0

Revision 2.0 is signed off and released as release 2.0 (commit 1fa63f4,
run rel23, runs/release_2.0.rst). Closed and open items are listed below.

- Estimator (specification, sections 4.2 to 4.6): per-phase sums P, A, D and
  M of corrected samples over K snapshots, normalised gain and timing steps,
  the outer taps as an antisymmetric pair, signed 9-bit tap fractions in the
  set word, offsets with 6 fraction bits. The LMS study meets the three
  targets of the revision (runs/lms_study_2.rst): matched taps move at most
  8 codes (1 on full-scale tones, 8 on the worst of five noise seeds) and
  offsets at most 1 LSB, no mismatched image ends above its start (worst
  change -3.0 dB), and mismatched full-scale tones to 1.1 GHz end at
  -64.6 dBc or better and noise at -60.3 dBc by the 100 MHz probe.
- Review: the findings R3-1 to R3-6 and the review of the present rule
  (V-1 to V-10) are in doc/design_review.rst with their covers. V-1 (the
  gain term in A[p]) and V-2 (DC) stay open as limitations.
- Bench: every LMS case is compared bit-exactly with the model; new runs
  `test=lms_skew` and `test=lms_tones` cover R3-2 to R3-5. CI (`bash
  .ci/run`, empty HOME, clean clone of 426b8fc) passed: design, bench (18
  items, latency 15 cycles, 4 samples a cycle), coverage (99.5% of lines,
  98.8% of branches), mutants (93.3% of all, 95.0% of control; three
  survivors judged equivalent at the ports, doc/test_plan.rst), global
  placement, the target check with its pending utilization row, and the
  early check.
- Synthesis: 62,799 cells and 7,909.9 um2 of standard cells (release 1.0:
  67,303 cells, 8,393 um2).
- Floorplan utilization is 50.6% on the release 1.0 outline, which the
  revision keeps, against the target of 53% +- 2; it stands in
  signoff/pending as the project's own miss.
- Flow changes: the scan chains are ordered by placed location after global
  placement (runs/scan_order.rst), and that stage now checks that every
  functional input keeps its driver; the place stage runs in three sessions
  and gives its repair the scheduled read clocks as ideal latencies; the
  coefficient loop saturates both carry-select sums before the select;
  global routing puts the worst tenth of the nets on the layers of least
  resistance; the routed ECO rounds route incrementally and keep the wires
  of unchanged nets; the clock trunk rule keeps M6 at the minimum width;
  `make clock-path` reports smp_clk paths, and `make loops` measures the
  144 filter tap registers and writes the worst coefficient write data
  path.
- Run rev2-1 (runs/rev2_run1.rst, clean checkout of 426b8fc) stopped in its
  first routed ECO round: -47.0 ps at global route and -38.4 ps after
  detailed routing, on long M2 and M3 nets (set 3 taps to their filter, the
  set select to the set 1 taps), and the router left violations after the
  round.
- Trials on rev2-1's databases (runs/rev2_closure.rst): anchoring the
  filters at global placement did not help (rejected); resistance-aware
  global routing took global route from -47.0 to -14.6 ps and detailed
  routing to +3.7 ps; an ECO round that routes every net again lost 24 ps
  on a route it had not changed, and the incremental round routed clean at
  +6.5 ps setup and +2.8 ps hold.
- Run rel21 (runs/rev2_closure.rst, section 6): `make signoff` from a clean
  clone of 9e5139c, moved to 5676a99 before its ECO stage, in 165 minutes.
  Setup +6.5 ps at SS, hold +2.7 ps at FF, clock slew 35.8 ps at TT, no
  electrical or routing violation, LVS clean, insertion 319.0 ps, skew
  66.5 ps, hold buffers 2.25%, SLVT 14.2%. Verdict SIGNOFF FAIL: the scan
  order stage had moved four resampler inputs to another register (equiv,
  rtl, gatesim, power, ir), a clock trunk was twice the minimum width on M6
  (drc, M6.W.3, two markers), and runs/signoff.csv held release-1's figures
  (record). The first two are fixed in 6f36d7e and 8c21ec0; with the four
  inputs reconnected by hand in a copy of rel21's final database, equiv,
  rtl, gatesim (24 of 24), power (76.22 mW) and ir (1.14%) passed.
  runs/signoff.csv then took rel21's figures, renewed by `signoff run
  --record` (power from the corrected copy).
- Run rel22 (clean clone of 6f36d7e with the scan order fix, moved to
  f49fc29 during placement) reached the first routed ECO round at +5.5 ps
  of setup and +2.7 ps of hold with no router violation, and ended there
  (runs/rev2_closure.rst, section 8).
- Run rel23 (runs/release_2.0.rst): `make signoff` from a clean clone of
  1fa63f4 in 190 minutes, SIGNOFF PASS with 30 checks passed, and the
  release bars passed. Setup +5.5 ps at SS (taps[128] to u_fir3's
  products), hold +3.0 ps at FF, clock slew 36.6 ps at TT, insertion
  320.0 ps, skew 68.5 ps, 76.22 mW, IR drop 1.14%, hold buffers 2.25%, 0
  DRC markers in the sampled windows. runs/signoff.csv holds rel23's
  figures (`signoff run --record`).
- Open: floorplan utilization 50.6% against 53% +- 2 (signoff/pending), on
  the kept outline of release 1.0.
- Open: R2-1. On rel23 the write clocks of coefficient sets 0, 2 and 3
  arrive 13.7, 4.7 and 11.2 ps before the balanced mean of 283.8 ps at SS
  (`make schedule`, doc/skew_schedule.rst, section 4); the rule asks for
  them at or after the mean. The loop meets setup (+7.5 ps on its write
  data, `make loops`).
- The sign-off DRC samples 48 of the die's 240 windows; the other windows
  were not checked by it in rel23.

## Status of release 1.0

The last runs of this revision gave the following results (runs/README.md
lists every run):

- closure-1 (runs/clock_tree_closure.rst, closure_setup.rst,
  closure_hold.rst, scan_balance.rst): the early read clocks of coefficient
  sets 1 to 3, the saturation from the top two bits and the LMS sums in
  12-bit blocks closed setup. The clock muxes held by their ports cut the
  path from port to mux output from 82 to 27 ps. The flow constraints time
  both modes, and two routed ECO rounds closed hold. Its sign-off run left
  the clock slew at TT open (78.6 ps on 22 of 7,104 pins).
- The clock slew came from macro clock pins hung on register leaves
  (runs/clock_tree_closure.rst, section "Clock pin slew"). Route-1 (default
  leaf clusters) and closure-1 (clusters of 30 sinks within 35 um) missed
  it; the third attempt gives each macro clock pin a buffer of its own and
  splits leaves over an estimated 35 ps at SS. Release-1 measured 38.4 ps
  at TT.
- release-1 (runs/release_1.0.rst): the whole flow from a clean checkout of
  9493593 in 142 minutes; global route ended at -44.7 ps of setup on its
  estimates, detailed routing at -14.8 ps on extracted parasitics, and the
  two routed ECO rounds at +4.9 ps of setup and +4.3 ps of hold.
- The write clocks of coefficient sets 1 and 0 are the earliest balanced
  sinks, 22.2 and 19.4 ps before the mean (release-1, check_clocks.rpt),
  which the plan's review asks to avoid (doc/design_review.rst, R2-1).
  Setup closed regardless.
- `make views` wrote the abstract LEF, both netlists, the SS and FF SPEF,
  the SDC of each mode and a Liberty view for each mode and corner, each in
  its own session (doc/integration.rst).
- In release-1's sign-off run the bench (18 runs), coverage (99.5% of
  lines, 99.0% of branches), mutants and gate-level simulation (24 runs)
  passed. The test work added the reset matrix and tests for the earlier
  mutant survivors (doc/test_plan.rst).
- A ring reset while smp_clk is stopped can lose a coefficient write without
  an error (specification, section 8.4). The bench run `test=held_stopped`
  shows it and is a listed miss, outside the sign-off bench list.
- The LMS estimator does not converge for broadband noise, for full-scale
  tones from about 1.55 to 2.45 GHz, or for full-scale tones locked to fs/4.
  These are open misses of the gradient rule, and the estimator must be
  frozen for such inputs (specification, section 4.6).
