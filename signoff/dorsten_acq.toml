# ----------------------------------------------------------------------------
# dorsten_acq.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/dorsten_acq.limits.toml"
design  = "design.json"
patience = 4

# tb_clk is smp_clk divided by four with its rising edge aligned, and the SDC
# times every path between them in both directions.
related_clocks = [["smp_clk", "tb_clk"]]

# The database that the layout and timing checks read. A stage's database
# can be judged before routing with -D stage=5_place.
[vars]
stage = "final"

[files]
synth = "build/dorsten_acq/1_synth.v"
odb   = "build/dorsten_acq/$stage.odb"
gds   = "build/dorsten_acq/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The kit's register-file models have other ports than their LEF and Liberty.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports stand in the RTL with scan_out tied low"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Resets
[[crossing]]
scheme = "reset"
from   = ["smp_rst_n", "tb_rst_n", "ring_rst_n"]
to     = ["u_clocking.u_smp_reset.released_first",
          "u_clocking.u_tb_reset.released_first",
          "u_clocking.u_ring_reset.released_first",
          "u_clocking.u_ring_sees_smp_reset.released_first",
          "u_clocking.u_smp_sees_ring_reset.released_first"]
stages = 3
reason = "each reset port clears only the first stage of three-stage chains, whose last stage resets the domain synchronously, and the far side of the ring bridge keeps a chain of its own from the same port"

# Ring bridge toggles
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.request_toggle", "u_ring_bridge.held_toggle", "u_ring_bridge.answer_toggle"]
stages = 2
reason = "the request and held-register toggles cross from ring_clk to smp_clk and the answer toggle back, each through a two-flop synchronizer"

# Held registers
[[crossing]]
scheme = "qualified"
from   = ["ring_control", "ring_set_select", "ring_trig_level", "ring_trig_hyst",
          "ring_lms_step", "ring_lms_snapshots", "ring_offset0", "ring_offset_limit"]
to     = ["cfg_coef_enable", "cfg_lms_enable", "cfg_trig_enable", "cfg_trig_slope",
          "cfg_resample_enable", "cfg_set_select", "cfg_trig_level", "cfg_trig_hyst",
          "cfg_lms_step", "cfg_lms_snapshots", "cfg_offset0", "cfg_offset_limit"]
reason = "the held registers change only on a ring write, at most once in a five-byte packet, and their smp_clk copies load together after the synchronized held toggle changes, or once as the smp_clk copy of ring_rst_n ends while the ring side is still in reset"

# Memory request
[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.request_write", "u_ring_bridge.request_target",
          "u_ring_bridge.request_phase", "u_ring_bridge.request_addr",
          "u_ring_bridge.request_wdata"]
to     = ["req_write", "req_target", "req_phase", "req_addr", "req_wdata"]
reason = "the command and write data are held on ring_clk for the whole request and are taken on smp_clk once the synchronized request toggle has changed"

# Memory answer
[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.answer_error", "u_ring_bridge.answer_rdata"]
to     = ["status_error", "status_rdata"]
reason = "the answer is held on smp_clk until the next request and is taken on ring_clk once the synchronized answer toggle equals the request toggle"

# Scan outputs in functional mode
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "with scan_en at 0 each scan_out only follows the last register of its chain and is read by nothing, because the tester samples scan_out in shift mode, where every register is on scan_clk"

# ============================================================================
# Registers renamed by synthesis
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches on the scan chains where a chain passes from one clock tree to another, open while the launching clock is low"

[[retimed]]
registers = ["u_resampler.part"]
reason    = "Yosys turns the resampler's partial-product array into a memory and, in the synthesis of the closure runs, packs it as two words of 354 bits (netlist part[0] and part[1]) instead of four of 177, so the netlist's names do not follow the RTL's phases"

# ============================================================================
# Faults for the project's own checks
# ============================================================================

# Drops the reset of the trigger record register, so its outputs start unknown.
[[fault]]
name    = "xprop_lost_reset"
patch   = "tests/faults/xprop_lost_reset.patch"
build   = "make synth"
command = "bash tests/xprop/run.sh"
says    = "XPROP FAIL"

# Ties the scan input of the first flop of one chain low in the scan netlist.
[[fault]]
name    = "scan_break"
build   = "bash tests/faults/scan_break.sh"
command = "bash tests/scan/run.sh"
says    = "SCAN FAIL"
needs   = ["build/dorsten_acq/5_place.odb"]

# Slows the smp_clk leaf buffer with the most registers to a hold delay cell.
[[fault]]
name    = "slow_clock_leaf"
build   = "env FAULT_IN=build/dorsten_acq/final.odb FAULT_OUT=build/dorsten_acq/final.odb openroad -no_init -threads 4 -exit tests/faults/slow_clock_leaf.tcl"
command = "make check-clocks"
says    = "FAIL  skew"
needs   = ["build/dorsten_acq/final.odb"]

# Slows the cell that drives the write clock of coefficient set 1.
[[fault]]
name    = "late_write_clock"
build   = "env FAULT_IN=build/dorsten_acq/final.odb FAULT_OUT=build/dorsten_acq/final.odb openroad -no_init -threads 4 -exit tests/faults/late_write_clock.tcl"
command = "make check-clocks"
says    = "FAIL  write_late"
needs   = ["build/dorsten_acq/final.odb"]

# Moves the write clock pin of coefficient set 1 off its write gate.
[[fault]]
name    = "ungated_write_clock"
build   = "env FAULT_IN=build/dorsten_acq/final.odb FAULT_OUT=build/dorsten_acq/final.odb openroad -no_init -threads 4 -exit tests/faults/ungated_write_clock.tcl"
command = "make check-clocks"
says    = "FAIL  write_gates"
needs   = ["build/dorsten_acq/final.odb"]

# Schedules an offset of -150 ps on the read clock of coefficient set 1.
[[fault]]
name    = "offset_beyond_limit"
patch   = "tests/faults/offset_beyond_limit.patch"
command = "make check-clocks"
says    = "FAIL  offsets"
needs   = ["build/dorsten_acq/final.odb"]

# Grows hold buffers, and data buffers renamed as such, to 10% of the cell area.
[[fault]]
name    = "hold_bloat"
build   = "env FAULT_IN=build/dorsten_acq/final.odb FAULT_OUT=build/dorsten_acq/final.odb openroad -no_init -threads 4 -exit tests/faults/hold_bloat.tcl"
command = "make check-area"
says    = "FAIL  hold_buffers"
needs   = ["build/dorsten_acq/final.odb"]

# Swaps cells to their SLVT twins until 40% of the instances are SLVT.
[[fault]]
name    = "slvt_swap"
build   = "env FAULT_IN=build/dorsten_acq/final.odb FAULT_OUT=build/dorsten_acq/final.odb openroad -no_init -threads 4 -exit tests/faults/slvt_swap.tcl"
command = "make check-area"
says    = "FAIL  slvt_share"
needs   = ["build/dorsten_acq/final.odb"]
