# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed block
# ----------------------------------------------------------------------------

# The first round repairs the routed block, and a second round repairs what
# the first round's routing left.
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
set input $::env(BUILD_DIR)/$eco_from.odb
source flow/load.tcl

set ::clock_tree_built 1
read_sdc constraints/flow.sdc

set block [ord::get_db_block]

# ============================================================================
# Settings
# ============================================================================

set hold_margin     5
set setup_margin    5
set max_utilization 85

# Extraction after routing puts slews above the global-route estimates, so
# electrical repair keeps a margin below the Liberty limits.
set slew_margin     15
set cap_margin      10

# ============================================================================
# Extracted timing
# ============================================================================

# Worst slack over every clock and corner, in seconds
proc worst {side} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { error "eco: no $side paths" }
    return [[lindex $paths 0] slack]
}

# The routing stage's extraction is read over placement estimates. Nets
# that repair changes then fall back to the estimates, while the rest keep
# their extracted parasitics. Estimates from global routes stopped repair
# with RSZ-0074 on nets whose route reached only one of their pins.
estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $build/$eco_from.spef }

# The global router follows the round's changes from here on, and routes
# only the changed nets when the round ends; the other nets keep their
# guides and their wires.
global_route -start_incremental
set setup_before [worst max]
set hold_before  [worst min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${eco_to}_electrical_before.rpt

# ============================================================================
# Repair
# ============================================================================

# The cells and pins of every net before repair, so that the nets whose
# pins changed, moved or were resized can be found afterwards. A resized
# cell keeps its origin, and its old wires missed the new pins (DRT-0206 on
# closure-1).
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getOrigin][$inst getOrient][[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
# Setup repair on the database of a first round stopped with a crash in the
# global router's net callback (signal 11 in addDirtyNet, closure-1), so a
# round whose setup is met repairs hold alone.
# Removing a buffer merges the routes of two routed nets, and on run21b the
# incremental router found no route segment at the removed buffer's pin
# (GRT-0703) and stopped the round. Routed rounds keep their buffers.
if {$setup_before < 0 || $eco_from eq "8_route"} {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_buffer_removal
} else {
    puts "eco: setup met at [format %.1f [expr {$setup_before * 1e12}]] ps, hold repair only"
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Only new and resized cells move in legalization. On rev2-1, legalizing
# every cell after the first round shifted registers whose wires were kept,
# and the router then found no access point on one of them (DRT-1231) and
# left two violations after routing the whole block again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts [format "eco: repaired on estimates, setup %.1f ps, hold %.1f ps" [expr {[worst max] * 1e12}] [expr {[worst min] * 1e12}]]

# Wires of changed nets go. The router then routes only those.
set after [net_pins $block]
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets changed"

# The changed nets get new guides from the incremental global router, and
# the detailed router keeps the wires that are left and routes only the
# nets without them. With a whole global route instead (new guides for every
# net), rev2-1's round left 46 violations with the wires kept; with every
# wire removed as well, the routes changed so much that trial grt-ra's round
# went from +3.7 to -20.1 ps of setup after routing (runs/rev2_closure.rst).
# An incremental route on the same trial ended clean at +6.5 ps. In
# route-1's ECO (release 1.0's development) the incremental router had
# stopped with GRT-0229 (edge usage over its maximum); on trial grt-ra it
# did not.
if {$changed > 0} {
    # A checkpoint ahead of routing, for a look at the router's leftovers
    write_db $build/${eco_to}_placed.odb
    global_route -end_incremental -congestion_report_file $build/${eco_to}_congestion.rpt
    # The router can stop on a pin without an access point (DRT-1231) of an
    # instance whose nets kept their wires (rev2-1's first round, at
    # u_lms.u_update.minuend[3]/SE). The wires of every net on the cells
    # within 5 um of that instance then go, and those nets are routed again.
    # The pin is read from this stage's log, which make writes.
    set attempt 0
    while {[catch {detailed_route -output_drc $build/${eco_to}_drc.rpt -verbose 1} message]} {
        if {$message ne "DRT-1231" || [incr attempt] > 3} {
            error $message
        }
        set log [open $build/[string range $eco_to 2 end].log]
        set text [read $log]
        close $log
        set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {[llength $found] == 0} { error "eco: DRT-1231 without a pin in the log" }
        set pin_name [lindex $found end]
        # The log prints the name as the database holds it, brackets escaped.
        set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: DRT-1231 on $pin_name, instance $inst_name not found" }
        set box [$inst getBBox]
        set reach [expr {5 * [$block getDbUnitsPerMicron]}]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        set removed 0
        foreach other [$block getInsts] {
            set b [$other getBBox]
            if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr removed
                }
            }
        }
        puts "eco: DRT-1231 on $pin_name, wires of $removed nets within 5 um removed, routing again"
    }
    set violations [detailed_route_num_drvs]
    puts "eco: $violations router violations"
    if {$violations > 0} {
        error "eco: $violations router violations remain, see $build/${eco_to}_drc.rpt"
    }
}

# ============================================================================
# Checkpoint and reports
# ============================================================================

write_db $build/$eco_to.odb

# Extracted in a session with both corners, the parasitics reach only one
# of them, so they are written out and read back for each corner on its
# own. Read once for both, they were reduced with one corner's library data
# and put rel23's FF arrivals 4 to 11 ps early.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_to.spef
foreach corner {ss ff} { read_spef -corner $corner $build/$eco_to.spef }
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
    [expr {[worst max] * 1e12}] [expr {[worst min] * 1e12}]]
source flow/report_stage.tcl
report_stage [string range $eco_to 2 end]
