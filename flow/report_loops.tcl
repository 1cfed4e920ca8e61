# ----------------------------------------------------------------------------
# report_loops.tcl : loop, divider and east port paths
# ----------------------------------------------------------------------------

set input $::env(CHECK_DB)
source flow/load.tcl

# A database with a clock tree is timed with propagated clocks, and a routed
# one with parasitics extracted from its wires.
set block [ord::get_db_block]
set routed 0
set tree 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1 }
    if {[string match clknet_* [$net getName]]} { set tree 1 }
    if {$routed && $tree} break
}
if {$tree} { set ::clock_tree_built 1 }
read_sdc constraints/flow.sdc
if {$routed} {
    # Extracted in a session with both corners, the parasitics reach only
    # one of them, so they are written out and read back by each corner on
    # its own. A single read for both would reduce them with the slow
    # corner's library data at FF too.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/loops.spef
    foreach corner {ss ff} { read_spef -corner $corner $build/loops.spef }
} else {
    estimate_parasitics -placement
}

# Endpoint groups named by the plan review
set groups {
    "LMS power sums"              {u_lms.power* u_lms.u_gradient.power_carry*}
    "LMS asymmetry sums"          {u_lms.asymmetry* u_lms.u_gradient.asym_carry*}
    "LMS difference power sums"   {u_lms.difference_power* u_lms.u_gradient.diff_carry*}
    "LMS mean sums"               {u_lms.mean* u_lms.u_gradient.mean_carry*}
    "offset accumulators"         {u_lms.u_update.offset_sum*}
    "hysteresis state"            {u_trigger.armed*}
    "divider remainder"           {u_trigger.remainder*}
    "divider quotient"            {u_trigger.quotient_*}
}

set report [open $build/loops.rpt w]
puts $report [format "%-28s %10s %12s" "Path group" "Endpoints" "Slack (ps)"]
foreach {label pattern} $groups {
    set flops [get_cells $pattern]
    set pins  [get_pins -of_objects $flops -filter "direction == input"]
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay max -corner ss -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [$path slack] < $worst} { set worst [$path slack] }
    }
    if {$worst eq ""} {
        error "no timed path ends at $pattern"
    }
    puts $report [format "%-28s %10d %12.1f" $label [llength $flops] [expr {$worst * 1e12}]]
}

# Coefficient loop: macro read data through the add into the write data
set wdata [get_pins u_coef*.u_mem.u_ram/wdata_in*]
set paths [find_timing_paths -to $wdata -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
puts $report [format "%-28s %10d %12.1f" "coefficient write data" [llength $wdata] [expr {[[lindex $paths 0] slack] * 1e12}]]
# The worst write data path in full, with the fraction's carry select in it
report_checks -from [get_clocks smp_clk] -to $wdata -path_delay max -corner ss -group_path_count 1 \
    -fields {fanout cap slew} -digits 2 > $build/loops_coefficient.rpt
# The same loop into the filter tap registers, which take the written word.
# Synthesis flattens the block, so the tap registers carry the top level's
# name (taps[...]); the store's own tap flags keep the unit's name.
set tap_cells [get_cells -quiet {taps* u_coef*.taps*}]
if {[llength $tap_cells] <= 16} { error "no filter tap registers found" }
set taps [get_pins -of_objects $tap_cells -filter "direction == input"]
set paths [find_timing_paths -to $taps -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
puts $report [format "%-28s %10d %12.1f" "coefficient filter taps" [llength $tap_cells] [expr {[[lindex $paths 0] slack] * 1e12}]]
# Each coefficient set on its own: the paths that start at its read clock
# (write data and filter taps) and the read address and enable into that
# pin, from which its read clock offset is sized. Set 0 never adapts, so no
# write data path starts at its read clock.
proc worst_setup {args} {
    set paths [find_timing_paths {*}$args -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return "no path" }
    return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}
set set_rows {}
foreach set_index {0 1 2 3} {
    set ram u_coef$set_index.u_mem.u_ram
    set rclk [get_pins $ram/rclk]
    lappend set_rows [format "set %d from its read clock: write data %s, filter taps %s; read address into it %s ps" \
        $set_index [worst_setup -from $rclk -to [get_pins $ram/wdata_in*]] [worst_setup -from $rclk -to $taps] \
        [worst_setup -to [get_pins "$ram/raddr_in* $ram/ren_in"]]]
}

# East port budget: the late clock latency of each acq_* register against
# the mean arrival that the output delays count from, and the output slack
set mean [mean_clock_arrival smp_clk ss]
set spread {}
sta::worst_slack_cmd max
foreach pin [get_pins -of_objects [get_cells {acq_sample* acq_valid*}] -filter "name == CLK"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend spread [expr {[dict get $arrivals smp_clk ss] * 1e12 - $mean}]
}
if {[llength $spread] == 0} { error "no acq_* registers found" }
set outputs [get_ports {acq_sample[*] acq_valid}]
set paths [find_timing_paths -to $outputs -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
puts $report [format "%-28s %10d %12.1f" "east outputs (acq_*)" [llength $outputs] [expr {[[lindex $paths 0] slack] * 1e12}]]
puts $report [format "%d acq_* register clocks against the mean arrival (%.1f ps at SS): %.1f to %.1f ps" \
    [llength $spread] $mean [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
foreach row $set_rows { puts $report $row }
puts $report "parasitics: [expr {$routed ? {extracted} : {estimated from placement}}], clocks: [expr {$tree ? {propagated} : {ideal}}]"
close $report
