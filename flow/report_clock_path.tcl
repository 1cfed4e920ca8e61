# ----------------------------------------------------------------------------
# report_clock_path.tcl : smp_clk latency by branch stage
# ----------------------------------------------------------------------------

set input $::env(CHECK_DB)
source flow/load.tcl

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/clock_path.spef
read_spef $build/clock_path.spef

set block [ord::get_db_block]

# ============================================================================
# Sinks
# ============================================================================

# Register clock pins of smp_clk, by their mean of early and late arrival at
# SS, as the port budgets and the clock check count them.
sta::worst_slack_cmd max
set arrivals {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name "[$inst getName]/CLK"
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    if {![dict exists $times smp_clk ss]} continue
    lappend arrivals [list [expr {[dict get $times smp_clk ss] * 1e12}] $name]
}
if {[llength $arrivals] == 0} { error "no smp_clk register found" }
set arrivals [lsort -real -index 0 $arrivals]
set total 0.0
foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
set mean [expr {$total / [llength $arrivals]}]

set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set latest [lindex $arrivals end]

# ============================================================================
# Clock paths
# ============================================================================

# The launch clock path of a path from each chosen register shows every
# stage from the port to the clock pin.
set report [open $build/clock_path.rpt w]
puts $report [format "smp_clk registers %d, mean %.1f ps, median %.1f ps at %s, latest %.1f ps at %s" \
    [llength $arrivals] $mean {*}$median {*}$latest]
close $report
foreach entry [list $median $latest] {
    set pin [lindex $entry 1]
    set paths [find_timing_paths -from [get_pins $pin] -path_delay max -corner ss -group_path_count 1]
    if {[llength $paths] == 0} { error "no path starts at $pin" }
    report_checks -from [get_pins $pin] -path_delay max -corner ss -group_path_count 1 \
        -format full_clock_expanded -fields {cap slew fanout} >> $build/clock_path.rpt
}
puts [format "clock path: mean %.1f ps, latest %.1f ps" $mean [lindex $latest 0]]
