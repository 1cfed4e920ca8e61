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
read_spef $build/$eco_from.spef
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

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
# Setup repair on the database of a first round stopped with a crash in the
# global router's net callback (signal 11 in addDirtyNet, closure-1), so a
# round whose setup is met repairs hold alone.
if {$setup_before < 0 || $eco_from eq "8_route"} {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
} else {
    puts "eco: setup met at [format %.1f [expr {$setup_before * 1e12}]] ps, hold repair only"
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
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

# The incremental global router stopped with GRT-0229 on this block, so
# the guides are made again by a whole global route. The detailed router
# keeps the wires that are left and routes only the nets without them.
if {$changed > 0} {
    global_route -congestion_iterations 30 -congestion_report_file $build/${eco_to}_congestion.rpt
    # The router can stop on a pin without an access point (DRT-1231) of an
    # instance whose nets kept their wires, beside a newly placed buffer
    # (rev2-1's first round, at u_lms.u_update.minuend[3]/SE). Every signal
    # wire then goes, and the whole block is routed again on the same guides.
    if {[catch {detailed_route -output_drc $build/${eco_to}_drc.rpt -verbose 1} message]} {
        if {$message ne "DRT-1231"} {
            error $message
        }
        set removed 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr removed
            }
        }
        puts "eco: DRT-1231, wires of $removed nets removed, routing again"
        detailed_route -output_drc $build/${eco_to}_drc.rpt -verbose 1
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
# of them, so they are written out and read back for both.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_to.spef
read_spef $build/$eco_to.spef
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
    [expr {[worst max] * 1e12}] [expr {[worst min] * 1e12}]]
source flow/report_stage.tcl
report_stage [string range $eco_to 2 end]
