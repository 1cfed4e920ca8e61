# ----------------------------------------------------------------------------
# report_schedule.tcl : measured skew schedule of the routed block
# ----------------------------------------------------------------------------

set input $::env(CHECK_DB)
set spef  $::env(CHECK_SPEF)
foreach file [list $input $spef] {
    if {![file readable $file]} { error "schedule: cannot read $file" }
}
if {![info exists ::env(RUN_NAME)] || [string trim $::env(RUN_NAME)] eq ""} {
    error "schedule: RUN_NAME must name the run that made $input"
}
set run_name [string trim $::env(RUN_NAME)]
source flow/load.tcl

set clock_name    smp_clk
set schedule_file constraints/skew_schedule.csv
if {[info exists ::env(SKEW_SCHEDULE)]} { set schedule_file $::env(SKEW_SCHEDULE) }
set out_dir doc
if {[info exists ::env(SCHEDULE_OUT)]} { set out_dir $::env(SCHEDULE_OUT) }
set csv_file $out_dir/skew_schedule.csv
set rst_file $out_dir/skew_schedule.rst

# ============================================================================
# Offset sinks
# ============================================================================

# Columns are found by name, so that the tree's input may gain columns.
set handle [open $schedule_file]
set header [split [string trim [gets $handle]] ,]
set pin_column    [lsearch -exact $header sink_pin]
set offset_column [lsearch -exact $header offset_ps]
if {$pin_column < 0 || $offset_column < 0} {
    error "schedule: $schedule_file has no sink_pin or offset_ps column"
}
set offsets [dict create]
set number 1
while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split $line ,]
    set name   [string trim [lindex $fields $pin_column]]
    set offset [string trim [lindex $fields $offset_column]]
    if {$name eq "" || ![string is double -strict $offset]} {
        error "schedule: line $number of $schedule_file is unreadable"
    }
    dict set offsets $name $offset
}
close $handle
if {[dict size $offsets] == 0} { error "schedule: $schedule_file lists no offset sink" }

# ============================================================================
# Timing
# ============================================================================

# Each corner reads the SPEF on its own. Read once for both corners, the
# parasitics are reduced with the slow corner's library data and the FF
# arrivals move by several ps.
foreach corner {ss ff} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::find_timing_cmd 1

# Rising arrival of a clock at a clock pin in ps, early (min) or late (max)
proc arrival {pin corner side {clock ""}} {
    global clock_name edge_time
    if {$clock eq ""} { set clock $clock_name }
    set edge_time [[sta::find_clock $clock] time rise]
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne $clock ||
            [lindex $tag 4] ne "^" || [lrange $tag 5 6] ne "(clock prop)"} continue
        set time [expr {([$path arrival] - $edge_time) * 1e12}]
        if {$found eq "" || [tcl::mathfunc::$side $time $found] == $time} { set found $time }
    }
    $paths finish
    return $found
}

# Worst slack in ps of the paths that a clock pin launches or captures
proc worst_slack {direction pin corner delay} {
    if {$direction eq "launch"} {
        set paths [find_timing_paths -from $pin -path_delay $delay -corner $corner \
            -group_path_count 1 -sort_by_slack]
    } else {
        set checked [captured_pins $pin]
        if {[llength $checked] == 0} { return "" }
        set paths [find_timing_paths -to $checked -path_delay $delay -corner $corner \
            -group_path_count 1 -sort_by_slack]
    }
    set worst ""
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Data pins whose setup check the Liberty cell relates to this clock pin
proc captured_pins {pin} {
    set inst [$pin instance]
    set port [[$pin liberty_port] name]
    set pins {}
    foreach arcs [[$inst liberty_cell] timing_arc_sets] {
        if {[$arcs role] ne "setup" || [[$arcs from] name] ne $port} continue
        set data [sta::find_pin "[sta::get_full_name $inst]/[[$arcs to] name]"]
        if {$data ne "NULL" && [lsearch -exact $pins $data] < 0} { lappend pins $data }
    }
    return $pins
}

# ============================================================================
# Balanced mean
# ============================================================================

# Balanced sinks are the register, latch and macro clock pins on smp_clk that
# have no offset. Clock gates lie inside the tree and are left out, as in the
# clock check.
# all_registers leaves out a macro's write clock, which launches nothing, so
# every macro pin that a Liberty check or output arc starts from is added.
set candidates [sta::all_registers -clock_pins]
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set inst [sta::find_instance [$macro getName]]
    foreach arcs [[$inst liberty_cell] timing_arc_sets] {
        if {[$arcs role] ni {setup "Reg Clk to Q"}} continue
        set pin [sta::find_pin "[$macro getName]/[[$arcs from] name]"]
        if {$pin ne "NULL" && [lsearch -exact $candidates $pin] < 0} { lappend candidates $pin }
    }
}
set clock_pins {}
set sinks {}
foreach pin $candidates {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    lappend clock_pins $pin
    if {[arrival $pin ss max] eq ""} continue
    lappend sinks $pin
}

set balanced 0
array set total {ss,max 0.0 ss,min 0.0 ff,max 0.0 ff,min 0.0}
set found [dict create]
foreach pin $sinks {
    set name [sta::get_full_name $pin]
    if {[dict exists $offsets $name]} {
        dict set found $name $pin
        continue
    }
    foreach key [array names total] {
        lassign [split $key ,] corner side
        set time [arrival $pin $corner $side]
        if {$time eq ""} { error "schedule: no $corner $side arrival at $name" }
        set total($key) [expr {$total($key) + $time}]
    }
    incr balanced
}
if {$balanced == 0} { error "schedule: no balanced $clock_name sinks" }
foreach key [array names total] { set mean($key) [expr {$total($key) / $balanced}] }
puts [format "schedule: %d balanced sinks, mean late arrival %.1f ps at SS, %.1f ps at FF" \
    $balanced $mean(ss,max) $mean(ff,max)]

set missing {}
dict for {name offset} $offsets {
    if {![dict exists $found $name]} { lappend missing $name }
}
if {[llength $missing] > 0} {
    error "schedule: [llength $missing] listed sinks are no $clock_name clock pins: [lrange $missing 0 3]"
}

# ============================================================================
# Clock ports
# ============================================================================

# Insertion delay of each functional clock over all of its sinks, offset
# sinks included, for the block's users. scan_clk reaches no sink in the
# functional mode.
set port_clocks {smp_clk tb_clk ring_clk}
set port_rows {}
foreach clock $port_clocks {
    set count 0
    array set sum {ss 0.0 ff 0.0}
    set latest ""
    set earliest ""
    foreach pin $clock_pins {
        set late_ss [arrival $pin ss max $clock]
        if {$late_ss eq ""} continue
        set late_ff  [arrival $pin ff max $clock]
        set early_ff [arrival $pin ff min $clock]
        incr count
        set sum(ss) [expr {$sum(ss) + $late_ss}]
        set sum(ff) [expr {$sum(ff) + $late_ff}]
        if {$latest eq "" || $late_ss > $latest} { set latest $late_ss }
        if {$earliest eq "" || $early_ff < $earliest} { set earliest $early_ff }
    }
    if {$count == 0} { error "schedule: $clock reaches no sink" }
    lappend port_rows [list $clock $count [expr {$sum(ss) / $count}] $latest [expr {$sum(ff) / $count}] $earliest]
}

# ============================================================================
# Macro clock pins without an offset
# ============================================================================

# The write clocks of the coefficient memories are balanced sinks that must
# arrive between the balanced mean and 30 ps after it (specification 9.4).
# Every macro clock pin on smp_clk that carries no offset is listed against
# the mean, with its slew and the slack of the data that it captures.
set macro_names {}
foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] isBlock]} { lappend macro_names [$macro getName] }
}
set macro_rows {}
foreach pin $sinks {
    set name [sta::get_full_name $pin]
    if {[dict exists $offsets $name]} continue
    if {[sta::get_full_name [$pin instance]] ni $macro_names} continue
    set late_ss [arrival $pin ss max]
    set late_ff [arrival $pin ff max]
    set slew [get_property $pin slew_max]
    lappend macro_rows [list $name [expr {$late_ss - $mean(ss,max)}] \
        [expr {$late_ff - $mean(ff,max)}] $late_ss $slew \
        [worst_slack capture $pin ss max] [worst_slack capture $pin ff min]]
    puts [format "schedule: %s (no offset) %.1f ps against the mean at SS" \
        $name [expr {$late_ss - $mean(ss,max)}]]
}
set macro_rows [lsort -index 0 $macro_rows]
if {[llength $macro_rows] == 0} { error "schedule: no macro clock pin on $clock_name without an offset" }

# ============================================================================
# Offset sinks against the balanced mean
# ============================================================================

# Each sink is timed twice with its clock latency fixed by set_clock_latency:
# once at its own early and late arrival, once at the balanced mean of the
# same corner and side. A fixed latency gets no reconvergence credit, so both
# timings lose the same credit and their difference is what the offset does.
# Setup is timed at SS, hold at FF, each with that corner's figures.
proc pinned {pin corner early late} {
    set_clock_latency -clock $::clock_name -min $early $pin
    set_clock_latency -clock $::clock_name -max $late $pin
    set result {}
    foreach direction {launch capture} {
        lappend result [worst_slack $direction $pin $corner [expr {$corner eq "ss" ? "max" : "min"}]]
    }
    unset_clock_latency -clock $::clock_name $pin
    return $result
}

proc difference {a b} {
    if {$a eq "" || $b eq ""} { return "" }
    return [expr {$a - $b}]
}

proc least {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {[llength $values] == 0} { return "" }
    return [tcl::mathfunc::min {*}$values]
}

set rows {}
dict for {name offset} $offsets {
    set pin [dict get $found $name]
    # Arrivals are read from the graph, which a changed latency leaves stale.
    sta::worst_slack_cmd max
    set late_ss  [arrival $pin ss max]
    set early_ss [arrival $pin ss min]
    set late_ff  [arrival $pin ff max]
    set early_ff [arrival $pin ff min]

    set setup_routed {}
    set hold_routed {}
    foreach direction {launch capture} {
        lappend setup_routed [worst_slack $direction $pin ss max]
        lappend hold_routed  [worst_slack $direction $pin ff min]
    }

    set setup_own      [pinned $pin ss $early_ss $late_ss]
    set setup_balanced [pinned $pin ss $mean(ss,min) $mean(ss,max)]
    set hold_own       [pinned $pin ff $early_ff $late_ff]
    set hold_balanced  [pinned $pin ff $mean(ff,min) $mean(ff,max)]

    # Bought is positive where the offset gains setup slack, cost positive
    # where it loses hold slack.
    set bought [difference [least $setup_own] [least $setup_balanced]]
    set cost   [difference [least $hold_balanced] [least $hold_own]]
    lappend rows [dict create \
        sink            $name \
        offset          $offset \
        insertion       $late_ss \
        achieved        [expr {$late_ss - $mean(ss,max)}] \
        achieved_ff     [expr {$late_ff - $mean(ff,max)}] \
        launch_setup    [lindex $setup_routed 0] \
        capture_setup   [lindex $setup_routed 1] \
        launch_bought   [difference [lindex $setup_own 0] [lindex $setup_balanced 0]] \
        capture_bought  [difference [lindex $setup_own 1] [lindex $setup_balanced 1]] \
        bought          $bought \
        launch_hold     [lindex $hold_routed 0] \
        capture_hold    [lindex $hold_routed 1] \
        launch_cost     [difference [lindex $hold_balanced 0] [lindex $hold_own 0]] \
        capture_cost    [difference [lindex $hold_balanced 1] [lindex $hold_own 1]] \
        cost            $cost]
    puts [format "schedule: %s offset %s ps, achieved %.1f ps, bought %s ps, hold cost %s ps" \
        $name $offset [expr {$late_ss - $mean(ss,max)}] $bought $cost]
}

# ============================================================================
# CSV
# ============================================================================

proc figure {value} {
    if {$value eq ""} { return "" }
    return [format %.1f $value]
}

set database $input
set columns {
    sink_pin sink scheduled_offset_ps offset insertion_delay_ss_ps insertion
    achieved_offset_ss_ps achieved achieved_offset_ff_ps achieved_ff
    launch_setup_ss_ps launch_setup capture_setup_ss_ps capture_setup
    launch_setup_bought_ps launch_bought capture_setup_bought_ps capture_bought
    setup_bought_ps bought
    launch_hold_ff_ps launch_hold capture_hold_ff_ps capture_hold
    launch_hold_cost_ps launch_cost capture_hold_cost_ps capture_cost
    hold_cost_ps cost
}
set output [open $csv_file w]
puts $output "# generated by flow/report_schedule.tcl (make schedule) from run $run_name, $database with $spef"
puts $output "# balanced mean of $balanced $clock_name sinks: [format %.1f $mean(ss,max)] ps late at SS, [format %.1f $mean(ff,max)] ps late at FF"
set titles {}
foreach {title key} $columns { lappend titles $title }
puts $output [join $titles ,]
foreach row $rows {
    set values {}
    foreach {title key} $columns {
        set value [dict get $row $key]
        lappend values [expr {$key in {sink offset} ? $value : [figure $value]}]
    }
    puts $output [join $values ,]
}
close $output

# ============================================================================
# Table
# ============================================================================

proc cell {value} {
    if {$value eq ""} { return "none" }
    return [format %.1f $value]
}

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc rule {widths} {
    return [join [lmap width $widths { string repeat = $width }] "  "]
}

proc line {widths values} {
    set parts {}
    foreach width $widths value $values { lappend parts [format "%-${width}s" $value] }
    return [string trimright [join $parts "  "]]
}

set output [open $rst_file w]
puts $output ".."
puts $output "   [string repeat - 76]"
puts $output "   skew_schedule.rst : measured skew schedule, generated"
puts $output "   [string repeat - 76]"
puts $output ""
puts $output "====================================="
puts $output "Skew schedule"
puts $output "====================================="
puts $output ""
puts $output "This file and skew_schedule.csv are written by flow/report_schedule.tcl"
puts $output "(``make schedule``). The figures below are those of run **$run_name**,"
puts $output "measured on ``$database`` with the parasitics of"
puts $output "``$spef`` read for each corner on its own and the"
puts $output "functional constraints with propagated clocks."
if {[info exists ::env(RUN_NOTE)] && [string trim $::env(RUN_NOTE)] ne ""} {
    puts $output ""
    puts $output [wrap [string trim $::env(RUN_NOTE)]]
}
puts $output ""
puts $output "1 Offset sinks"
puts $output "=============="
puts $output ""
puts $output "Each offset sink of the schedule ($schedule_file) is listed below with"
puts $output "its scheduled offset, its achieved late arrival against the balanced mean at"
puts $output "SS and its insertion delay. The balanced mean is that of $balanced register,"
puts $output "latch and macro clock pins on $clock_name without an offset:"
puts $output [format "%.1f ps late at SS and %.1f ps late at FF." $mean(ss,max) $mean(ff,max)]
puts $output ""
set widths {44 9 9 9 9}
puts $output [rule $widths]
puts $output [line $widths {"Sink" "Offset" "Achieved" "At FF" "Insertion"}]
puts $output [line $widths {"" "(ps)" "(ps)" "(ps)" "(ps)"}]
puts $output [rule $widths]
foreach row $rows {
    puts $output [line $widths [list [dict get $row sink] [dict get $row offset] \
        [cell [dict get $row achieved]] [cell [dict get $row achieved_ff]] [cell [dict get $row insertion]]]]
}
puts $output [rule $widths]
puts $output ""
puts $output "2 Slack bought and hold cost"
puts $output "============================"
puts $output ""
puts $output "The worst setup slack at SS and hold slack at FF of the paths that each sink"
puts $output "launches and captures are given below as routed, with the slack that its"
puts $output "offset buys and the hold slack that it costs. \"none\" marks a pin that"
puts $output "launches or captures no timed path."
puts $output ""
set widths {44 9 9 9 9 9 9}
puts $output [rule $widths]
puts $output [line $widths {"Sink" "Setup" "Setup" "Bought" "Hold" "Hold" "Hold"}]
puts $output [line $widths {"" "launch" "capture" "" "launch" "capture" "cost"}]
puts $output [rule $widths]
foreach row $rows {
    puts $output [line $widths [list [dict get $row sink] \
        [cell [dict get $row launch_setup]] [cell [dict get $row capture_setup]] [cell [dict get $row bought]] \
        [cell [dict get $row launch_hold]] [cell [dict get $row capture_hold]] [cell [dict get $row cost]]]]
}
puts $output [rule $widths]
puts $output ""
puts $output "All figures are in ps. The CSV file also splits the slack bought and the hold"
puts $output "cost into the launched and the captured paths."
puts $output ""
puts $output "3 Clock ports"
puts $output "============="
puts $output ""
puts $output "The insertion delay of each functional clock from its port to its sinks"
puts $output "(register, latch and macro clock pins, offset sinks included) is given below."
puts $output "Port budgets count from the mean arrival, not from the port."
puts $output ""
set widths {10 7 9 9 9 11}
puts $output [rule $widths]
puts $output [line $widths {"Clock" "Sinks" "Mean SS" "Latest SS" "Mean FF" "Earliest FF"}]
puts $output [line $widths {"" "" "(ps)" "(ps)" "(ps)" "(ps)"}]
puts $output [rule $widths]
foreach row $port_rows {
    lassign $row clock count mean_ss latest mean_ff earliest
    puts $output [line $widths [list $clock $count [cell $mean_ss] [cell $latest] [cell $mean_ff] [cell $earliest]]]
}
puts $output [rule $widths]
puts $output ""
puts $output "Means and the latest figure are late arrivals, the earliest an early one."
puts $output ""
puts $output "4 Macro clock pins without an offset"
puts $output "===================================="
puts $output ""
puts $output "Every macro clock pin on $clock_name that carries no offset (among them the"
puts $output "write clocks of the coefficient memories, which must arrive between the"
puts $output "balanced mean and 30 ps after it at SS and at FF) is listed with its late"
puts $output "arrival against the balanced mean at SS and at FF, its insertion delay, its"
puts $output "worst slew over the corners, and the worst setup slack at SS and hold slack"
puts $output "at FF of the data that it captures. A negative arrival is one before the"
puts $output "mean."
puts $output ""
set widths {44 9 9 9 9 9 9}
puts $output [rule $widths]
puts $output [line $widths {"Pin" "Against" "At FF" "Insertion" "Slew" "Setup" "Hold"}]
puts $output [line $widths {"" "mean (ps)" "(ps)" "(ps)" "(ps)" "SS (ps)" "FF (ps)"}]
puts $output [rule $widths]
foreach row $macro_rows {
    lassign $row name against against_ff insertion slew setup hold
    puts $output [line $widths [list $name [cell $against] [cell $against_ff] [cell $insertion] \
        [cell $slew] [cell $setup] [cell $hold]]]
}
puts $output [rule $widths]
puts $output ""
puts $output "5 Method"
puts $output "========"
puts $output ""
puts $output "Arrivals are those of the rising $clock_name edge, with the derates of the"
puts $output "constraints. The achieved offset is the late arrival at the sink less the"
puts $output "balanced mean, and the insertion delay is the late arrival at SS."
puts $output ""
puts $output "The slack bought is measured by timing the same paths twice with the sink's"
puts $output "clock latency fixed by set_clock_latency: once at the sink's own early and"
puts $output "late arrival, and once at the balanced mean arrival of the same corner and"
puts $output "side. It is the worst setup slack at SS over the launched and captured paths"
puts $output "in the first timing, less that in the second. The hold cost is the worst hold"
puts $output "slack at FF in the second timing less that in the first, each timing with"
puts $output "the FF arrivals. A fixed latency gets no clock reconvergence credit, so both"
puts $output "timings lose the same credit and the difference holds the offset alone. The"
puts $output "slacks of section 2 are those of the routed block, with that credit."
puts $output "Macro figures rest on typical-only SRAM models and are estimates."
close $output

puts "schedule: [llength $rows] offset sinks written to $csv_file and $rst_file"
