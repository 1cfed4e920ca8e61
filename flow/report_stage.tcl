# ----------------------------------------------------------------------------
# report_stage.tcl : slack, area and electrical reports of a stage
# ----------------------------------------------------------------------------

# Worst and total negative slack of each clock at one corner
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

# Worst clock pin slews of the registers, latches and macros at SS, from the
# parasitics loaded (sign-off limit 60 ps at TT)
proc clock_pin_slews {count} {
    set slews {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(SDF|DFF|DLL)} [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            lappend slews [list [get_property $pin slew_max] [get_full_name $pin] [$net getName]]
        }
    }
    set lines [list [format "clock pin slew at SS, worst %d of %d pins" $count [llength $slews]]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 [expr {$count - 1}]] {
        lappend lines [format "  %6.1f ps  %s  (%s)" {*}$entry]
    }
    return $lines
}

proc report_stage {stage} {
    global build
    set summary [open $build/${stage}_summary.rpt w]
    foreach line [concat [clock_slacks max ss] [clock_slacks min ff]] {
        puts $summary $line
    }
    puts $summary [format "design area %.1f um2, utilization %.1f%%" \
        [expr {[rsz::design_area] * 1e12}] [expr {[rsz::utilization] * 100}]]
    close $summary

    report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        -format full_clock_expanded > $build/${stage}_setup_ss.rpt
    report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        -format full_clock_expanded > $build/${stage}_hold_ff.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.rpt
    report_clock_skew -setup -corner ss > $build/${stage}_skew.rpt
    report_clock_skew -hold -corner ff >> $build/${stage}_skew.rpt
    set slews [open $build/${stage}_clock_slew.rpt w]
    puts $slews [join [clock_pin_slews 20] \n]
    close $slews
    report_design_area
    puts [exec cat $build/${stage}_summary.rpt]
}
