# ----------------------------------------------------------------------------
# check_clocks.tcl : smp_clk insertion delay, skew, offsets, write clocks
# ----------------------------------------------------------------------------

set input $::env(CHECK_DB)
if {![file readable $input]} {
    puts [format "FAIL  %-16s cannot read %s" database $input]
    exit 1
}
source flow/load.tcl
file mkdir $build

set block [ord::get_db_block]

# ============================================================================
# Targets
# ============================================================================

set clock_name      smp_clk
set corner          ss
set fast_corner     ff
set insertion_limit 350.0
set skew_limit      80.0
set offset_limit    120.0
set write_window    30.0
set schedule_file   constraints/skew_schedule.csv
set schedule_header sink_pin,offset_ps,slack_bought_ps,reason
if {[info exists ::env(SKEW_SCHEDULE)]} { set schedule_file $::env(SKEW_SCHEDULE) }

# CHECK_ESTIMATE=1 lets an unrouted database be judged on placement
# estimates. Such figures are marked and are never a sign-off result.
set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"}]

set misses 0
set pending_misses 0
set summary {}
set fast_fault ""

# Misses listed in signoff/pending under check_clocks.ITEM still print as
# FAIL with their reason but do not fail the check. A row whose item passes
# fails it: the row must then be removed. CHECK_PENDING names another list
# (the fault cases read none).
set pending_file signoff/pending
if {[info exists ::env(CHECK_PENDING)]} { set pending_file $::env(CHECK_PENDING) }
set pending [dict create]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^check_clocks\.(\S+)\s+(.+)$} $line -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $channel
}
proc verdict {ok item detail} {
    global misses pending_misses pending summary
    if {$ok && [dict exists $pending $item]} {
        set line [format "FAIL  %-16s %s, passes under a pending row: remove the row" $item $detail]
        incr misses
    } elseif {$ok} {
        set line [format "PASS  %-16s %s" $item $detail]
    } elseif {[dict exists $pending $item]} {
        set line [format "FAIL  %-16s %s (pending: %s)" $item $detail [dict get $pending $item]]
        incr pending_misses
    } else {
        set line [format "FAIL  %-16s %s" $item $detail]
        incr misses
    }
    puts $line
    lappend summary $line
}

set origin unknown
proc write_report {sections} {
    global build input summary origin
    set report [open $build/check_clocks.rpt w]
    puts $report "smp_clk tree of $input"
    if {$origin eq "ESTIMATED"} {
        puts $report "ESTIMATED PARASITICS FROM PLACEMENT: NOT A SIGN-OFF RESULT"
    }
    puts $report ""
    foreach line $summary { puts $report $line }
    foreach line $sections { puts $report $line }
    close $report
}

proc give_up {item detail} {
    verdict 0 $item $detail
    write_report {}
    puts "check_clocks: $::misses misses"
    exit 1
}

# ============================================================================
# Sinks
# ============================================================================

# The tree is followed from the port through buffers, inverters, the test
# clock mux (AO22) and clock gates. Register clock pins and macro pins end
# it. A clock gate's CLK pin is a sink for insertion delay and the tree
# goes on from its GCLK.
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} { give_up sinks "no port $clock_name" }

set queue     [list [$port getNet]]
set tree_nets {}
set visited   [dict create]
set sinks     {}
set others    {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [$iterm getMTerm]
        set name   "[$inst getName]/[$pin getName]"
        if {[$inst isBlock]} {
            lappend sinks [list $name macro $iterm]
        } elseif {[string match ICG* $master] && [$pin getName] eq "CLK"} {
            lappend sinks [list $name gate $iterm]
            lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && [$pin getSigType] eq "CLOCK"} {
            lappend sinks [list $name register $iterm]
        } elseif {[regexp {^(BUF|INV|CKINV|HB|AO22)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        } else {
            lappend others $name
        }
    }
}

array set kinds {register 0 gate 0 macro 0}
foreach sink $sinks { incr kinds([lindex $sink 1]) }
verdict [expr {$kinds(register) > 0 && [llength $others] == 0}] sinks \
    "$kinds(register) registers, $kinds(gate) clock gates, $kinds(macro) macro pins on [llength $tree_nets] nets, [llength $others] other loads [lrange $others 0 2]"

# ============================================================================
# Skew schedule
# ============================================================================

# One row for each offset sink: its pin as the database names it, the
# offset against the balanced latency (negative is early), the slack that
# the offset bought and the reason.
set schedule [dict create]
set schedule_faults {}
if {[catch {open $schedule_file} handle]} { give_up schedule "cannot read $schedule_file" }
set header [string trim [gets $handle]]
if {$header ne $schedule_header} {
    lappend schedule_faults "header '$header'"
}
set number 1
set sink_names [dict create]
foreach sink $sinks { dict set sink_names [lindex $sink 0] [lindex $sink 1] }
while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    if {![regexp {^([^,]+),([^,]*),([^,]*),(.*)$} $line -> name offset bought reason]} {
        lappend schedule_faults "line $number unreadable"
        continue
    }
    set name [string trim $name]
    if {![string is double -strict $offset] || ![string is double -strict $bought]} {
        lappend schedule_faults "line $number offset or slack not a number"
    } elseif {[string trim $reason] eq ""} {
        lappend schedule_faults "line $number has no reason"
    } elseif {[dict exists $schedule $name]} {
        lappend schedule_faults "line $number repeats $name"
    } elseif {![dict exists $sink_names $name]} {
        lappend schedule_faults "line $number names $name, no $clock_name sink"
    } elseif {[dict get $sink_names $name] eq "gate"} {
        lappend schedule_faults "line $number offsets clock gate $name"
    } else {
        dict set schedule $name [list $offset $bought [string trim [string trim $reason] \"]]
    }
}
close $handle
verdict [expr {[llength $schedule_faults] == 0}] schedule \
    "$schedule_file: [dict size $schedule] offset sinks, [llength $schedule_faults] faulty lines [lrange $schedule_faults 0 2]"

# ============================================================================
# Parasitics
# ============================================================================

# Figures count only from parasitics extracted from the routed layout.
set unrouted 0
foreach net $tree_nets {
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

if {$unrouted == 0} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/check_clocks.spef
    read_spef -corner $corner $build/check_clocks.spef
    set origin extracted
    verdict 1 parasitics "extracted from the routed layout at $corner ($build/check_clocks.spef)"

    # Each corner reads the SPEF on its own. Read once for all corners, it is
    # reduced with the first corner's library data and the FF arrivals move
    # by several ps. Only the write clock window uses the fast corner.
    if {[catch {read_spef -corner $fast_corner $build/check_clocks.spef} message]} {
        set fast_fault "SPEF not read at $fast_corner: [string trim $message]"
    }
} elseif {$estimate} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set origin ESTIMATED
    puts "************************************************************************"
    puts "check_clocks: $unrouted of [llength $tree_nets] tree nets are not routed."
    puts "check_clocks: ESTIMATED parasitics from placement, NOT a sign-off figure."
    puts "************************************************************************"
    set line [format "NOTE  %-16s %s" parasitics \
        "ESTIMATED from placement, $unrouted of [llength $tree_nets] tree nets unrouted, not a sign-off figure"]
    puts $line
    lappend summary $line
} else {
    give_up parasitics "$unrouted of [llength $tree_nets] tree nets have no wires: not routed, nothing to extract (CHECK_ESTIMATE=1 estimates)"
}

# ============================================================================
# Arrivals
# ============================================================================

set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::find_timing_cmd 1

# Latest arrival of the rising clock edge at a pin, at one corner with the
# SDC's derates, in ps from the edge at the port.
set edge_time [[sta::find_clock $clock_name] time rise]
proc arrival {iterm corner} {
    global clock_name edge_time
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} { return "" }
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag  [$path tag]
            if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne $clock_name ||
                [lindex $tag 4] ne "^" || [lrange $tag 5 6] ne "(clock prop)"} continue
            set time [expr {([$path arrival] - $edge_time) * 1e12}]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
    }
    return $latest
}

set latency  [dict create]
set unreached {}
foreach sink $sinks {
    lassign $sink name kind iterm
    set time [arrival $iterm $corner]
    if {$time eq ""} {
        lappend unreached $name
    } else {
        dict set latency $name $time
    }
}
if {[llength $unreached] > 0 || [dict size $latency] == 0} {
    give_up arrivals "[llength $unreached] sinks without a propagated $clock_name arrival at $corner [lrange $unreached 0 2]"
}

# ============================================================================
# Insertion delay
# ============================================================================

set worst ""
foreach sink $sinks {
    set name [lindex $sink 0]
    if {$worst eq "" || [dict get $latency $name] > [dict get $latency $worst]} { set worst $name }
}
set insertion [dict get $latency $worst]
verdict [expr {$insertion <= $insertion_limit}] insertion_delay \
    [format "%.1f ps at %s (limit %.0f ps, %d sinks, %s)" $insertion $worst $insertion_limit [llength $sinks] $origin]

# ============================================================================
# Skew
# ============================================================================

# Balanced sinks are the register and macro pins that have no scheduled
# offset. Clock gates lie inside the tree and are not balanced.
set balanced {}
foreach sink $sinks {
    lassign $sink name kind
    if {$kind ne "gate" && ![dict exists $schedule $name]} { lappend balanced $name }
}
set early ""
set late  ""
set total 0.0
foreach name $balanced {
    set time [dict get $latency $name]
    if {$early eq "" || $time < [dict get $latency $early]} { set early $name }
    if {$late eq ""  || $time > [dict get $latency $late]}  { set late $name }
    set total [expr {$total + $time}]
}
if {[llength $balanced] == 0} { give_up skew "no balanced sinks" }
set mean [expr {$total / [llength $balanced]}]
set skew [expr {[dict get $latency $late] - [dict get $latency $early]}]
verdict [expr {$skew <= $skew_limit}] skew \
    [format "%.1f ps over %d balanced sinks, %.1f to %.1f ps, mean %.1f ps (limit %.0f ps, %s)" \
        $skew [llength $balanced] [dict get $latency $early] [dict get $latency $late] $mean $skew_limit $origin]

# ============================================================================
# Scheduled offsets
# ============================================================================

set offset_lines {}
set offset_faults 0
dict for {name row} $schedule {
    lassign $row planned bought reason
    set measured [expr {[dict get $latency $name] - $mean}]
    if {abs($planned) > $offset_limit || abs($measured) > $offset_limit} { incr offset_faults }
    lappend offset_lines [format "%-60s %8.1f %8.1f %8.1f  %s" $name $planned $measured $bought $reason]
}
if {[dict size $schedule] == 0} {
    verdict 1 offsets "no offset sinks in $schedule_file (limit [format %.0f $offset_limit] ps)"
} else {
    verdict [expr {$offset_faults == 0}] offsets \
        [format "%d of %d offsets beyond %.0f ps of the balanced latency %.1f ps (%s)" \
            $offset_faults [dict size $schedule] $offset_limit $mean $origin]
}

# ============================================================================
# Write clocks
# ============================================================================

# Each coefficient write pin must arrive 0 to 30 ps after the balanced mean
# at both corners, each corner against its own mean over the same balanced
# sinks (design review record, R4-4). A missing pin or arrival fails.
# The window is judged as two items, write_early and write_late, so that a
# listed miss on one side leaves the other side's verdict, and its fault
# case, standing.
set sink_iterms [dict create]
foreach sink $sinks { dict set sink_iterms [lindex $sink 0] [lindex $sink 2] }

if {$fast_fault eq ""} {
    set fast_total 0.0
    set fast_missing {}
    foreach name $balanced {
        set time [arrival [dict get $sink_iterms $name] $fast_corner]
        if {$time eq ""} {
            lappend fast_missing $name
        } else {
            set fast_total [expr {$fast_total + $time}]
        }
    }
    if {[llength $fast_missing] > 0} {
        set fast_fault "[llength $fast_missing] balanced sinks without a $fast_corner arrival [lrange $fast_missing 0 2]"
    } else {
        set fast_mean [expr {$fast_total / [llength $balanced]}]
    }
}

set write_lines {}
set write_early {}
set write_late {}
set write_gates {}
foreach unit {0 1 2 3} {
    set name      u_coef$unit.u_mem.u_ram/wclk
    set own_gate  u_coef$unit.u_mem.u_write_gate.u_icg
    set early     {}
    set late      {}
    set faults    {}
    set figures   {}
    set reached   none
    if {![dict exists $sink_iterms $name]} {
        if {[$block findInst u_coef$unit.u_mem.u_ram] eq "NULL"} {
            lappend faults "no such pin"
        } else {
            lappend faults "not reached by $clock_name"
        }
        set figures {"" "" "" ""}
    } else {
        set iterm [dict get $sink_iterms $name]

        # Window at both corners
        foreach at [list $corner $fast_corner] {
            if {$at eq $corner} {
                set time [dict get $latency $name]
                set center $mean
            } elseif {$fast_fault eq ""} {
                set time [arrival $iterm $at]
                set center $fast_mean
            } else {
                set time ""
            }
            if {$time eq ""} {
                lappend faults "no arrival at $at"
                lappend figures "" ""
                continue
            }
            set against [expr {$time - $center}]
            lappend figures $time $against
            if {$against < 0.0} {
                lappend early [format "%+.1f ps at %s" $against $at]
            } elseif {$against > $write_window} {
                lappend late [format "%+.1f ps at %s" $against $at]
            }
        }

        # Up the tree through buffers and inverters to the first other cell
        set net [$iterm getNet]
        set hops 0
        set reached ""
        while {$reached eq ""} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq ""} {
                set reached "port of [$net getName]"
                break
            }
            set inst [$driver getInst]
            set buffer_input [$inst findITerm A]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && $buffer_input ne "NULL" &&
                [$buffer_input getNet] ne "NULL" && [incr hops] < 64} {
                set net [$buffer_input getNet]
            } else {
                set reached [$inst getName]
            }
        }
        if {$reached ne $own_gate} { lappend faults "behind $reached" }
    }
    lappend write_lines [format "%-36s %8s %8s %8s %8s  %s" $name \
        {*}[lmap figure $figures { expr {$figure eq "" ? "none" : [format %.1f $figure]} }] $reached]
    if {[llength $early] > 0} { lappend write_early "$name ([join $early {, }])" }
    if {[llength $late] > 0} { lappend write_late "$name ([join $late {, }])" }
    if {[llength $faults] > 0} { lappend write_gates "$name ([join $faults {, }])" }
}

set means [format "%.1f ps at %s" $mean $corner]
if {$fast_fault eq ""} {
    append means [format ", %.1f ps at %s" $fast_mean $fast_corner]
} else {
    append means ", none at $fast_corner: $fast_fault"
}
# Three items: the pins reached behind their own gates with an arrival at
# both corners, none before the mean, none more than the window after it.
if {[llength $write_gates] == 0} {
    verdict 1 write_gates [format "4 coefficient write pins reached at %s and %s, each behind its own write gate (%s)" \
        $corner $fast_corner $origin]
} else {
    verdict 0 write_gates [format "%d of 4 coefficient write pins without an arrival or not behind their own write gate (%s): %s" \
        [llength $write_gates] $origin [join $write_gates "; "]]
}
if {[llength $write_early] == 0} {
    verdict 1 write_early [format "no coefficient write pin before the balanced mean (%s) at %s or %s (%s)" \
        $means $corner $fast_corner $origin]
} else {
    verdict 0 write_early [format "%d of 4 coefficient write pins before the balanced mean (%s) (%s): %s" \
        [llength $write_early] $means $origin [join $write_early "; "]]
}
if {[llength $write_late] == 0} {
    verdict 1 write_late [format "no coefficient write pin more than %.0f ps after the balanced mean (%s) at %s or %s (%s)" \
        $write_window $means $corner $fast_corner $origin]
} else {
    verdict 0 write_late [format "%d of 4 coefficient write pins more than %.0f ps after the balanced mean (%s) (%s): %s" \
        [llength $write_late] $write_window $means $origin [join $write_late "; "]]
}

# ============================================================================
# Report
# ============================================================================

set sections [list "" "Parasitics: $origin. Latest rising arrival at $corner (write clocks also at $fast_corner), with the SDC's derates." ""]
set by_time {}
dict for {name time} $latency { lappend by_time [list $time $name] }
lappend sections "Latest sinks (ps)"
foreach entry [lrange [lsort -real -decreasing -index 0 $by_time] 0 9] {
    lappend sections [format "  %8.1f  %s" {*}$entry]
}
set by_time {}
foreach name $balanced { lappend by_time [list [dict get $latency $name] $name] }
lappend sections "" "Earliest balanced sinks (ps)"
foreach entry [lrange [lsort -real -index 0 $by_time] 0 9] {
    lappend sections [format "  %8.1f  %s" {*}$entry]
}
if {[llength $others] > 0} {
    lappend sections "" "Other loads of the tree"
    foreach name $others { lappend sections "  $name" }
}
if {[llength $schedule_faults] > 0} {
    lappend sections "" "Faulty lines of $schedule_file"
    foreach fault $schedule_faults { lappend sections "  $fault" }
}
lappend sections "" [format "%-60s %8s %8s %8s  %s" "Offset sink" planned measured bought reason]
if {[llength $offset_lines] == 0} { lappend sections "  none" }
lappend sections {*}$offset_lines
lappend sections "" [format "Write clocks against the balanced mean (%s), window 0 to %.0f ps" $means $write_window]
lappend sections [format "%-36s %8s %8s %8s %8s  %s" "Write pin" "at $corner" against "at $fast_corner" against "first cell above"]
lappend sections {*}$write_lines
write_report $sections

# ============================================================================
# Verdict
# ============================================================================

if {$misses > 0} {
    puts "check_clocks: $misses misses, $pending_misses pending"
    exit 1
}
if {$pending_misses > 0} {
    puts "check_clocks: $pending_misses misses, all pending"
    exit 0
}
puts "check_clocks: all targets met"
exit 0
