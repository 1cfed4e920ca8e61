# ----------------------------------------------------------------------------
# place.tcl : repair and legalization after the scan order
# ----------------------------------------------------------------------------

set input $::env(BUILD_DIR)/5_2_order.odb
source flow/load.tcl
read_sdc constraints/flow.sdc

# ============================================================================
# Settings
# ============================================================================

set setup_margin   0
set max_utilization 80

# The clock tree will put the scheduled read clocks early. With ideal clocks
# the coefficient loops would otherwise show a miss that no placement repair
# can fix, and repair_timing grinds on them (more than 40 minutes on a trial
# placement of revision 2.0). The latencies last for this stage only, since
# the later stages read the constraints again on the built tree.
set channel [open constraints/skew_schedule.csv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] sink offset
    set pins [get_pins $sink]
    if {[llength $pins] != 1} { error "skew schedule sink $sink matches [llength $pins] pins" }
    set_clock_latency $offset $pins
}
close $channel

# ============================================================================
# Parasitics
# ============================================================================

estimate_parasitics -placement

# ============================================================================
# Electrical repair and legalization
# ============================================================================

repair_design -max_utilization $max_utilization
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# Setup is repaired at the slow corner, which binds it. Hold is only
# reported here: with ideal clocks it waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set summary [open $build/place_summary.rpt w]

proc clock_slacks {side corner} {
    set worst {}
    set total {}
    foreach clock [all_clocks] {
        dict set worst [get_name $clock] ""
        dict set total [get_name $clock] 0.0
    }
    foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_name [$path target_clk]]
        set slack [$path slack]
        if {[dict get $worst $clock] eq "" || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
        if {$slack < 0} {
            dict set total $clock [expr {[dict get $total $clock] + $slack}]
        }
    }
    set lines {}
    foreach clock [dict keys $worst] {
        set slack [dict get $worst $clock]
        if {$slack eq ""} continue
        lappend lines [format "%-4s %-5s %-9s  worst %9.1f ps  total negative %11.1f ps" \
            $corner $side $clock [expr {$slack * 1e12}] [expr {[dict get $total $clock] * 1e12}]]
    }
    return $lines
}

foreach line [concat [clock_slacks max ss] [clock_slacks min ff]] {
    puts $summary $line
}
set channel [open $build/scan_order.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "*net half perimeter*" $line]} {
        puts $summary "scan order: $line"
    }
}
close $channel
puts $summary [format "design area %.1f um2, utilization %.1f%%" \
    [expr {[rsz::design_area] * 1e12}] [expr {[rsz::utilization] * 100}]]
close $summary

report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -format full_clock_expanded > $build/place_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -format full_clock_expanded > $build/place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_design_area

# ============================================================================
# Checkpoint
# ============================================================================

write_db $build/5_place.odb
write_def $build/5_place.def
