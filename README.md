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

The block is **not signed off**. It is routed to GDS at full size, and the
whole sign-off run of the routed block (route-1, commit aeef51e) passes 25
checks and fails slack, clocks, electrical and faults, each listed in
signoff/pending with its figure and cause. The RTL is frozen at commit
78864bc (runs/freeze.rst).

## Targets

The targets of the statement of work and the figures measured so far are
listed below. Each figure names the run that made it (records in runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| smp_clk setup at SS, 5% OCV | WNS >= 0 at 0.8 ns | -52.4 ps, 118 endpoints (coefficient read data into the filter taps) | route-1, aeef51e, signoff slack |
| hold, functional mode | WNS >= 0 at SS and FF | -1.7 ps at SS, -9.2 ps at FF | route-1, aeef51e, signoff slack |
| hold, shift mode | WNS >= 0 | -67.7 ps (scan_in[0] into scan inputs) | route-1, aeef51e, signoff slack |
| sample latency | at most 16 cycles | 15 cycles | route-1, signoff bench |
| throughput | 4 samples per cycle | 4.000 | route-1, signoff bench |
| coefficient update | one cycle | one cycle (RTL assertion) | route-1, signoff bench |
| smp_clk insertion delay | 350 ps | 363.5 ps at the delayed write clocks, 352.8 ps at the balanced sinks | route-1, flow/check_clocks.tcl |
| skew among balanced sinks | 80 ps | 59.1 ps | route-1, flow/check_clocks.tcl |
| scheduled offsets | 120 ps | +57 to +60 ps (4 write clocks) | cts-3d-c, route-1 check_clocks |
| hold buffers | 8% of cell area | 2.25% (3,038 buffers, 221.8 um2) | route-1, flow/check_area.tcl |
| SLVT share | 35% of instances | 13.9% | route-1, flow/check_area.tcl |
| static IR drop | 3% per rail | 1.64% (11.5 mV), at 76.8 mW | route-1, signoff ir |
| DRC, LVS, routing | no marker | 0 violations, passed | route-1, signoff drc, lvs, routing |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, package dorsten_pkg |
| models/ | simulation models of the register-file macros |
| model/ | bit-exact reference model and the LMS study |
| tb/ | self-checking top-level testbench and its pending list |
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
| floorplan and scan targets | `flow/check_targets.tcl` | utilization, keep-outs, pin sides, macro orientation, chains (longest at most 1.02 times the mean, at most two tree boundaries each), layers |
| smp_clk tree on extracted parasitics at SS | `flow/check_clocks.tcl` | insertion 350 ps, skew 80 ps, offsets 120 ps |
| cell shares | `flow/check_area.tcl` | hold buffers 8% of cell area, SLVT 35% of instances, utilization reported |

Each own check has a fault case that must make it fail (`make
check-targets-fault check-clocks-fault check-area-fault`, and the [[fault]]
entries of the sign-off configuration). `make loops` reports the loop,
divider and east port paths of the final database. The LMS study runs with
the command given in the specification, section 10.

The block is flat, so the sign-off timing is flat timing of the whole
block; no hierarchy is timed separately.

## Status

The last runs of this revision gave the following results (runs/README.md
lists every run):

- The whole `signoff run signoff/dorsten_acq.toml` on the routed block
  (route-1): SIGNOFF FAIL with 25 checks passed, among them equiv, rtl,
  gatesim, crossings, routing, drc, lvs, power (76.8 mW), ir (1.64%) and
  mutants. It fails slack (setup -52.4 ps at SS, hold misses in shift mode),
  clocks (71.5 ps clock slew at TT on two pins, limit 60 ps), electrical
  (25 pins over the 0.32 ns slew limit at SS) and faults (the two clock
  faults need the clock check to pass on the clean block). The rows of
  signoff/pending give each figure and its cause (runs/route_first.rst),
  and a later `--only slack,clocks,electrical,faults` run found every one
  of those failures open on the list.
- `make views` wrote the abstract LEF, both netlists, the SS and FF SPEF,
  the SDC of each mode and a Liberty view for each mode and corner, each
  in its own session.
- The project's own checks on the final database: scan shift through all
  eight chains, the reset X check and the floorplan and scan targets pass,
  hold buffers are 2.25% and SLVT 13.9%. The clock check fails on insertion
  delay (363.5 ps).
- The scan chains are now balanced over the whole block (specification,
  section 9.5). The reworked scan stage has been run on the first pass's
  power-grid database only, and not yet placed or routed: eight chains of
  900 or 901 registers, 4 lockup latches, at most two tree boundaries a
  chain, and the scan shift simulation passes on its netlist. The route-1
  database, stitched per clock tree, fails the new balance target (1,143
  registers against a mean of 900.4).
- The setup miss and the insertion miss have one cause: the tree of the
  routed block (cts-3d-c) delays the coefficient macros' write clocks
  instead of advancing their read clocks. A tree with a buffer of its own at
  each read clock (cts-3d-d) closed setup to -0.85 ps and needed 846 hold
  buffers instead of 2,449, but was found after routing had started
  (runs/cts_tree.rst).
- `signoff run --only lock,design,bench,coverage,mutants`: every check
  passed, with all twelve bench runs, latency 15 cycles, 4.000 samples per
  cycle, lines 98.6% and branches 98.0% covered, and mutants caught 26 of
  30 and 17 of 20.
- The LMS estimator does not converge for broadband noise, for full-scale
  tones from about 1.55 to 2.45 GHz, or for full-scale tones locked to fs/4.
  These are open misses of the gradient rule, and the estimator must be
  frozen for such inputs (specification, section 4.6).
