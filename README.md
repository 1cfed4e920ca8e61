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

![Placed block](runs/place.png)

The block is **not signed off**. The RTL, testbench, reference model,
constraints and the flow through placement exist at full size. Clock trees,
routing, GDS and the whole sign-off run are still to come.

## Targets

The targets of the statement of work and the figures measured so far are
listed below. Each figure names the run that made it (records in runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| smp_clk setup at SS, 5% OCV | 0.8 ns, WNS >= 0 | see runs/README.md | place, not routed |
| hold at FF | WNS >= 0 | see runs/README.md | place, not routed |
| sample latency | at most 16 cycles | 15 cycles | bench, test=workload |
| throughput | 4 samples per cycle | 4.000 | bench, test=workload |
| coefficient update | one cycle | one cycle (RTL assertion) | bench, all runs |
| smp_clk insertion delay | 350 ps | not measured (no clock tree yet) | |
| skew among balanced sinks | 80 ps | not measured | |
| scheduled offsets | 120 ps | not measured | |
| hold buffers | 8% of cell area | not measured | |
| SLVT share | 35% of instances | not measured | |
| static IR drop | 3% per rail | not measured | |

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
floorplan and scan target check on that database and on a damaged copy that
must fail, and `signoff run --early` on the globally placed database. Its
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
| floorplan and scan targets | `flow/check_targets.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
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

The last runs of this revision gave the following results:

- `signoff run --only lock,design,bench,coverage,mutants`: every check
  passed, with all twelve bench runs, latency 15 cycles and 4.000 samples
  per cycle. Mutants were caught 26 of 30 and 17 of 20. Two of the seven
  survivors sit in the split gradient accumulator (a carry taken from
  another phase, and one stuck bit of a sum's upper half).
- `signoff run --early` on the globally placed database: lock, placement,
  sdc, constrained and exceptions passed.
- Placement at TAPS = 3: setup WNS -32.0 ps, and -43.1 ps on later RTL, at SS with ideal clocks, hold
  -9.0 ps at FF before hold repair (runs/place_first.rst).
- The LMS estimator does not converge for broadband noise, for full-scale
  tones from about 1.55 to 2.45 GHz, or for full-scale tones locked to fs/4.
  These are open misses of the gradient rule, and the estimator must be
  frozen for such inputs (specification, section 4.6).

Clock trees, routing, GDS, the hand-off views and a whole sign-off run have
not been made yet.
