# ----------------------------------------------------------------------------
# clock_arrivals.tcl : late smp_clk arrivals as the clock check takes them
# ----------------------------------------------------------------------------

# Latest rising arrival at a pin, in ps, with the derates of the loaded SDC
proc late_arrival {pin corner} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $found [list smp_clk $corner rise]]} {
        error "no smp_clk arrival at [get_full_name $pin] at $corner"
    }
    return [expr {[dict get $found [list smp_clk $corner rise]] * 1e12}]
}

# Mean of the latest arrivals at the smp_clk registers, in ps
proc late_mean {corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
        if {![dict exists $found [list smp_clk $corner rise]]} continue
        set total [expr {$total + [dict get $found [list smp_clk $corner rise]]}]
        incr count
    }
    if {$count == 0} { error "no smp_clk register has an arrival at $corner" }
    return [expr {$total / $count * 1e12}]
}

# Offsets of a pin from the late means at SS and FF
proc late_offsets {pin means} {
    sta::worst_slack_cmd max
    return [lmap corner {ss ff} { expr {[late_arrival $pin $corner] - [dict get $means $corner]} }]
}
