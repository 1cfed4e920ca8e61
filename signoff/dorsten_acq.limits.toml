# Dorsten-ACQ sign-off limits, from the statement of work

kind  = "block"
kit   = "asap7"
cells = 100000                 # twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3.0              # static drop per rail

[power.macro_mw]
fakeregfile_64x64 = 3.0        # coefficient sets, 1R1W
fakeram7_256x32   = 1.2        # snapshots
fakeregfile_32x46 = 0.3        # phase table

[routing]
top_layer = "M7"               # signals on M1 to M7

# Clocks, by mode

[[timing.clock]]
name           = ["smp_clk"]
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = ["tb_clk"]
modes          = ["func"]
period_ns      = 3.2
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# Port budgets, by interface and mode

[[timing.port]]
name     = ["phy_*"]
modes    = ["func"]
input_ns = [0.040, 0.360]      # west, on smp_clk

[[timing.port]]
name      = ["acq_*"]
modes     = ["func"]
output_ns = [0.0, 0.320]       # east, on smp_clk

[[timing.port]]
name      = ["trig_*"]
modes     = ["func"]
output_ns = [0.0, 1.600]       # north, on tb_clk

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]         # south, on ring_clk
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]         # south, on scan_clk
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]         # scan shift, on scan_clk
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"  # every input, clocks too
load_ff = 10.0                 # every output

# Throughput and latency, from the testbench's workload run

[[goal]]
figure = "bench_samples_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_latency_cycles"
max    = 16

# Outline, from the frozen synthesized area (8,393.2 um2 of cells and
# 2,442.9 um2 of macros) at 53% starting utilization, 2.5:1 core, plus the
# core margin: 230.418 x 94.770 um

[[goal]]
figure = "die_area_um2"
max    = 21840
