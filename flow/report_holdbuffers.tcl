# ----------------------------------------------------------------------------
# report_holdbuffers.tcl : hold buffers by stage and path class
# ----------------------------------------------------------------------------

set input $::env(CHECK_DB)
set spef  $::env(CHECK_SPEF)
foreach file [list $input $spef] {
    if {![file readable $file]} { error "holdbuffers: cannot read $file" }
}
if {![info exists ::env(RUN_NAME)] || [string trim $::env(RUN_NAME)] eq ""} {
    error "holdbuffers: RUN_NAME must name the run that made $input"
}
set run_name [string trim $::env(RUN_NAME)]
source flow/load.tcl

set stage_dir [file dirname $input]
set stages {5_place 6_cts 7_grt 8_route 9_eco 9_eco2 9_macro_clocks}
set out_dir doc
if {[info exists ::env(HOLDBUFFERS_OUT)]} { set out_dir $::env(HOLDBUFFERS_OUT) }
set csv_file $out_dir/hold_buffers.csv
set rst_file $out_dir/hold_buffers.rst

set hold_limit 8.0
set hold_plan  6.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cells
# ============================================================================

# Standard cells are counted as in the area check: every row cell but taps,
# fillers and decaps. repair_timing -hold names each buffer that it inserts
# hold<N>, and resizing keeps the name.
proc is_hold_buffer {inst} {
    return [expr {[regexp {^hold[0-9]+$} [$inst getName]] &&
                  [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

set cell_area 0.0
set hold_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]] ||
        [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_buffer $inst]} { dict set hold_area [$inst getName] $area }
}
if {$cell_area == 0} { error "holdbuffers: no standard cells in $input" }
if {[dict size $hold_area] == 0} { error "holdbuffers: no hold<N> buffers in $input" }

# ============================================================================
# Stage of each buffer
# ============================================================================

# A buffer belongs to the first stage database that holds a hold buffer of
# its name. The instance counter of the resizer runs on across stages, so a
# name is not given out twice in one flow.
set stage_of [dict create]
set stage_counts {}
foreach stage $stages {
    set file $stage_dir/$stage.odb
    if {![file readable $file]} { error "holdbuffers: cannot read the stage database $file" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set count 0
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {![is_hold_buffer $inst]} continue
        incr count
        set name [$inst getName]
        if {[dict exists $hold_area $name] && ![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
    odb::dbDatabase_destroy $db
    lappend stage_counts $stage $count
    puts "holdbuffers: $stage.odb holds $count hold buffers"
}
set unplaced {}
dict for {name area} $hold_area {
    if {![dict exists $stage_of $name]} { lappend unplaced $name }
}
if {[llength $unplaced] > 0} {
    error "holdbuffers: [llength $unplaced] buffers of $input are in no stage database: [lrange $unplaced 0 3]"
}

# ============================================================================
# Timing
# ============================================================================

# Each corner reads the SPEF on its own. Read once for both corners, the
# parasitics are reduced with the slow corner's library data and the FF
# hold figures move.
foreach corner {ss ff} { read_spef -corner $corner $spef }

# The flow constraints are those that the repair worked against: both modes,
# with test_mode and scan_en free.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
sta::find_timing_cmd 1

# ============================================================================
# Endpoints fed by each buffer
# ============================================================================

# Forward from the buffer's output through further cells to the first timing
# checks: register and macro data pins and output ports. The search stops
# after 64 cells, which only a buffer ahead of wide logic reaches.
proc endpoints_of {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $queue] > 0 && [dict size $seen] < 64} {
        set queue [lassign $queue current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal]} continue
            set net [$output getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend found [sta::get_port_pin [get_ports [$bterm getName]]] }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next   [$load getInst]
                set master [$next getMaster]
                set name   "[$next getName]/[[$load getMTerm] getName]"
                if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
                    set pin [sta::find_pin $name]
                    if {$pin eq "NULL"} { error "holdbuffers: no timing pin $name" }
                    lappend found $pin
                } elseif {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

set served [dict create]
set all_endpoints [dict create]
dict for {name area} $hold_area {
    set pins [endpoints_of [$block findInst $name]]
    dict set served $name $pins
    foreach pin $pins { dict set all_endpoints $pin 1 }
}
puts "holdbuffers: [dict size $hold_area] buffers feed [dict size $all_endpoints] endpoints"

# Worst FF hold path to each endpoint, one for each capture clock
proc hold_paths {endpoints} {
    set result [dict create]
    set ends [find_timing_paths -to $endpoints -path_delay min -corner ff \
        -group_path_count [expr {4 * [llength $endpoints]}] -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set pin  [$end pin]
        set path [$end path]
        set start [[$path start_path] pin]
        set launch [lindex [$path tag] 3]
        set clock [$end target_clk]
        set capture [expr {$clock eq "NULL" ? "" : [sta::get_name $clock]}]
        dict lappend result $pin [list [expr {[$end slack] * 1e12}] [sta::get_full_name $start] $launch $capture]
    }
    return $result
}

set after [hold_paths [dict keys $all_endpoints]]


# ============================================================================
# Path class
# ============================================================================

# The first class that fits, in this order: scan paths (a scan input or scan
# enable pin, or a path from scan_in or scan_en), west inputs (from phy_*),
# macro inputs, crossings between clocks (any path to the endpoints launched
# on another clock), and other.
proc class_of {pins paths} {
    set entries {}
    foreach pin $pins {
        if {[dict exists $paths $pin]} { lappend entries {*}[dict get $paths $pin] }
    }
    foreach pin $pins {
        if {[regexp {/(SI|SE)$} [sta::get_full_name $pin]]} { return scan }
    }
    foreach entry $entries {
        if {[regexp {^(scan_in|scan_en)} [lindex $entry 1]]} { return scan }
    }
    foreach entry $entries {
        if {[string match phy_* [lindex $entry 1]]} { return west }
    }
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst ne "NULL" && [[$inst cell] name] in $::macros} { return macro }
    }
    foreach entry $entries {
        if {[lindex $entry 2] ne [lindex $entry 3]} { return crossing }
    }
    return other
}

proc worst_of {pins paths} {
    set worst ""
    foreach pin $pins {
        if {![dict exists $paths $pin]} continue
        foreach entry [dict get $paths $pin] {
            set slack [lindex $entry 0]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set classes {west macro crossing scan other}
set class_title [dict create \
    west     "west inputs (phy_*)" \
    macro    "macro inputs" \
    crossing "crossings between clocks" \
    scan     "scan paths" \
    other    "other"]
set class_of_buffer [dict create]
dict for {name pins} $served {
    dict set class_of_buffer $name [class_of $pins $after]
}

# ============================================================================
# Hold slack without the buffers
# ============================================================================

# Every hold buffer's input-to-output arc is annotated to 0 ps and the same
# endpoints are timed again. The buffers' pin loads and wires stay, so the
# figure is near, but not exactly, the slack before the repair.
set scenes [list [sta::find_scene ss] [sta::find_scene ff]]
dict for {name area} $hold_area {
    set edges [[lindex [[sta::find_pin $name/A] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        foreach arc [$edge timing_arcs] {
            foreach scene $scenes { sta::set_arc_delay $edge $arc $scene all 0.0 }
        }
    }
    $edges finish
}
set before [hold_paths [dict keys $all_endpoints]]

# ============================================================================
# Tables
# ============================================================================

proc group_figures {names} {
    global hold_area served after before
    set area 0.0
    set pins [dict create]
    foreach name $names {
        set area [expr {$area + [dict get $hold_area $name]}]
        foreach pin [dict get $served $name] { dict set pins $pin 1 }
    }
    set pins [dict keys $pins]
    return [list [llength $names] $area [worst_of $pins $before] [worst_of $pins $after]]
}

set by_stage [dict create]
set by_class [dict create]
set by_both  [dict create]
dict for {name stage} $stage_of {
    set class [dict get $class_of_buffer $name]
    dict lappend by_stage $stage $name
    dict lappend by_class $class $name
    dict lappend by_both "$stage $class" $name
}

set inserting {}
foreach stage $stages {
    if {[dict exists $by_stage $stage]} { lappend inserting $stage }
}

set total_area [tcl::mathop::+ {*}[dict values $hold_area]]
set share [expr {100.0 * $total_area / $cell_area}]
set total [group_figures [dict keys $hold_area]]

proc figure {value} {
    if {$value eq ""} { return "" }
    return [format %.1f $value]
}

set output [open $csv_file w]
puts $output "# generated by flow/report_holdbuffers.tcl (make holdbuffers) from run $run_name, $input with $spef"
puts $output [format "# %d hold buffers, %.2f um2, %.2f%% of %.1f um2 of standard cells (limit %.0f%%, plan %.0f%%)" \
    [dict size $hold_area] $total_area $share $cell_area $hold_limit $hold_plan]
puts $output "stage,path_class,buffers,area_um2,share_pct,hold_ff_before_ps,hold_ff_after_ps"
foreach stage $inserting {
    foreach class $classes {
        if {![dict exists $by_both "$stage $class"]} continue
        lassign [group_figures [dict get $by_both "$stage $class"]] count area worst_before worst_after
        puts $output [format "%s,%s,%d,%.2f,%.3f,%s,%s" $stage $class $count $area \
            [expr {100.0 * $area / $cell_area}] [figure $worst_before] [figure $worst_after]]
    }
}
lassign $total count area worst_before worst_after
puts $output [format "all,all,%d,%.2f,%.3f,%s,%s" $count $area $share [figure $worst_before] [figure $worst_after]]
close $output

proc rule {widths} {
    return [join [lmap width $widths { string repeat = $width }] "  "]
}

proc line {widths values} {
    set parts {}
    foreach width $widths value $values { lappend parts [format "%-${width}s" $value] }
    return [string trimright [join $parts "  "]]
}

proc cell {value} {
    if {$value eq ""} { return "none" }
    return [format %.1f $value]
}

set stage_title [dict create \
    6_cts   "tree stage (6_cts)" \
    7_grt   "global route (7_grt)" \
    9_eco   "routed ECO (9_eco)" \
    9_eco2  "second routed ECO (9_eco2)"]
proc stage_name {stage} {
    global stage_title
    if {[dict exists $stage_title $stage]} { return [dict get $stage_title $stage] }
    return $stage
}

set output [open $rst_file w]
puts $output ".."
puts $output "   [string repeat - 76]"
puts $output "   hold_buffers.rst : hold buffers by stage and path class, generated"
puts $output "   [string repeat - 76]"
puts $output ""
puts $output "====================================="
puts $output "Hold buffers"
puts $output "====================================="
puts $output ""
puts $output "This file and hold_buffers.csv are written by flow/report_holdbuffers.tcl"
puts $output "(``make holdbuffers``). The figures below are those of run **$run_name**,"
puts $output "measured on ``$input`` and the stage databases beside it, with the"
puts $output "parasitics of ``$spef`` read for each corner on its own and the flow"
puts $output "constraints (both modes) with propagated clocks."
if {[info exists ::env(RUN_NOTE)] && [string trim $::env(RUN_NOTE)] ne ""} {
    puts $output ""
    puts $output [string trim $::env(RUN_NOTE)]
}
puts $output ""
puts $output "1 Area"
puts $output "======"
puts $output ""
puts $output [format "The block holds %d hold buffers of %.1f um2, %.2f%% of the %.1f um2 of" \
    [dict size $hold_area] $total_area $share $cell_area]
puts $output [format "standard cells. The specification's limit is %.0f%%, and the plan allows %.0f%%." $hold_limit $hold_plan]
puts $output ""
puts $output "2 By stage"
puts $output "=========="
puts $output ""
puts $output "The buffers are split below by the stage whose database first holds them,"
puts $output "with the worst FF hold slack of the endpoints that they feed, without and with"
puts $output "the buffers' delay."
puts $output ""
set widths {26 8 9 8 9 9}
puts $output [rule $widths]
puts $output [line $widths {"Stage" "Buffers" "Area" "Share" "Before" "After"}]
puts $output [line $widths {"" "" "(um2)" "(%)" "(ps)" "(ps)"}]
puts $output [rule $widths]
foreach stage $inserting {
    lassign [group_figures [dict get $by_stage $stage]] count area worst_before worst_after
    puts $output [line $widths [list [stage_name $stage] $count [format %.1f $area] \
        [format %.2f [expr {100.0 * $area / $cell_area}]] [cell $worst_before] [cell $worst_after]]]
}
lassign $total count area worst_before worst_after
puts $output [line $widths [list "all" $count [format %.1f $area] [format %.2f $share] [cell $worst_before] [cell $worst_after]]]
puts $output [rule $widths]
puts $output ""
puts $output "3 By path class"
puts $output "==============="
puts $output ""
puts $output "The buffers are split below by the class of path that they serve, with the"
puts $output "same slack figures."
puts $output ""
set widths {28 8 9 8 9 9}
puts $output [rule $widths]
puts $output [line $widths {"Path class" "Buffers" "Area" "Share" "Before" "After"}]
puts $output [line $widths {"" "" "(um2)" "(%)" "(ps)" "(ps)"}]
puts $output [rule $widths]
foreach class $classes {
    if {![dict exists $by_class $class]} {
        puts $output [line $widths [list [dict get $class_title $class] 0 0.0 0.00 none none]]
        continue
    }
    lassign [group_figures [dict get $by_class $class]] count area worst_before worst_after
    puts $output [line $widths [list [dict get $class_title $class] $count [format %.1f $area] \
        [format %.2f [expr {100.0 * $area / $cell_area}]] [cell $worst_before] [cell $worst_after]]]
}
puts $output [rule $widths]
puts $output ""
puts $output "The buffers of each stage and class are counted in hold_buffers.csv."
puts $output ""
puts $output "4 Method"
puts $output "========"
puts $output ""
puts $output "A hold buffer is a buffer named hold<N>, the name that repair_timing -hold"
puts $output "gives and resizing keeps. Its stage is the first of the stage databases"
puts $output "([join $stages {, }]) that holds it. The stage databases held these counts:"
puts $output "[join [lmap {stage count} $stage_counts {format {%s %d} $stage $count}] {, }]."
puts $output ""
puts $output "The endpoints that a buffer feeds are found forward from its output through"
puts $output "further cells to the first register, latch, clock gate or macro input, or"
puts $output "output port. Its class is the first that fits, in this order: scan paths"
puts $output "(a scan input or scan enable pin, or a path from scan_in or scan_en), west"
puts $output "inputs (a path from phy_*), macro inputs, crossings between clocks (a path"
puts $output "to those endpoints launched on another clock), and other. The paths are the"
puts $output "worst FF hold path to each endpoint for each capture clock."
puts $output ""
puts $output "\"After\" is the worst FF hold slack of those endpoints as routed. \"Before\" is"
puts $output "the same with every hold buffer's input-to-output delay annotated to 0 ps."
puts $output "The buffers' pin loads and wires stay, so it is near, but not exactly, the"
puts $output "slack before the repair. Macro figures rest on typical-only SRAM models and"
puts $output "are estimates."
close $output

puts [format "holdbuffers: %d buffers, %.1f um2, %.2f%% of %.1f um2; written to %s and %s" \
    [dict size $hold_area] $total_area $share $cell_area $csv_file $rst_file]
