# ----------------------------------------------------------------------------
# report_clock_path.tcl : smp_clk latency by branch stage
# ----------------------------------------------------------------------------

set input $::env(CHECK_DB)
source flow/load.tcl

set block  [ord::get_db_block]
set corner ss

# ============================================================================
# Parasitics and constraints
# ============================================================================

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/clock_path.spef
read_spef -corner $corner $build/clock_path.spef

# Functional mode alone: its case analysis holds the clock muxes on the
# functional roots. The flow constraints also time scan_clk through them,
# which would put scan_clk paths in the report.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::find_timing_cmd 1

# ============================================================================
# Sinks
# ============================================================================

# Latest arrival of the rising smp_clk edge at a register clock pin, at the
# slow corner with the SDC's derates, in ps from the edge at the port
set edge_time [[sta::find_clock smp_clk] time rise]
proc arrival {pin} {
    global corner edge_time
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag  [$path tag]
            if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne "smp_clk" ||
                [lindex $tag 4] ne "^" || [lrange $tag 5 6] ne "(clock prop)"} continue
            set time [expr {([$path arrival] - $edge_time) * 1e12}]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
    }
    return $latest
}

set arrivals {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL"} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    lappend arrivals [list $time "[$inst getName]/CLK"]
}
if {[llength $arrivals] == 0} { error "no register with a propagated smp_clk arrival at $corner" }
set arrivals [lsort -real -index 0 $arrivals]
set total 0.0
foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
set mean   [expr {$total / [llength $arrivals]}]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set latest [lindex $arrivals end]

# ============================================================================
# Clock paths
# ============================================================================

# The launch clock path of the worst path from each chosen register shows
# every stage from the port to the clock pin.
set report [open $build/clock_path.rpt w]
puts $report [format "smp_clk registers %d at %s, func mode: mean %.1f ps, median %.1f ps at %s, latest %.1f ps at %s" \
    [llength $arrivals] $corner $mean {*}$median {*}$latest]
close $report
foreach {title entry} [list median $median latest $latest] {
    set pin [get_pins [lindex $entry 1]]
    sta::redirect_string_begin
    report_checks -from $pin -path_delay max -corner $corner -group_path_count 1 \
        -format full_clock_expanded -fields {cap slew fanout}
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint:[^\n]*\n[^\n]*clocked by smp_clk\)} $text]} {
        error "no smp_clk path starts at [lindex $entry 1]"
    }
    set report [open $build/clock_path.rpt a]
    puts $report "\n$title register [lindex $entry 1]"
    puts $report $text
    close $report
}
puts [format "clock path: smp_clk mean %.1f ps, median %.1f ps, latest %.1f ps" $mean [lindex $median 0] [lindex $latest 0]]
