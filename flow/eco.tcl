# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed block
# ----------------------------------------------------------------------------

set input $::env(BUILD_DIR)/8_route.odb
source flow/load.tcl

set ::clock_tree_built 1
read_sdc constraints/flow.sdc

set block [ord::get_db_block]

# ============================================================================
# Settings
# ============================================================================

set hold_margin     2
set setup_margin    0
set max_utilization 85

# ============================================================================
# Extracted timing
# ============================================================================

# Worst slack over every clock and corner, in seconds
proc worst {side} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { error "eco: no $side paths" }
    return [[lindex $paths 0] slack]
}

# The routing stage's extraction, read here so that this session's
# database keeps the router's patches.
read_spef $build/8_route.spef
set setup_before [worst max]
set hold_before  [worst min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# ============================================================================
# Repair
# ============================================================================

# The cells and pins of every net before repair, so that the nets whose
# pins changed or moved can be found afterwards.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getOrigin][$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

if {$hold_before < 0} {
    set before [net_pins $block]

    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
    # Setup repair on a routed database read from disk stops with RSZ-0074
    # (it rebuilds changed nets from global routes that are no longer there),
    # even with buffering and cloning off. This stage repairs hold alone, and
    # setup misses stay for the RTL and the clock schedule.
    detailed_placement
    check_placement -verbose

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
    global_route -congestion_iterations 30 -congestion_report_file $build/eco_congestion.rpt
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations router violations"
    if {$violations > 0} {
        error "eco: $violations router violations remain, see $build/eco_drc.rpt"
    }
}

# ============================================================================
# Checkpoint and reports
# ============================================================================

write_db $build/9_eco.odb

# Extracted in a session with both corners, the parasitics reach only one
# of them, so they are written out and read back for both.
if {$hold_before < 0} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/9_eco.spef
    read_spef $build/9_eco.spef
}
puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
    [expr {[worst max] * 1e12}] [expr {[worst min] * 1e12}]]
source flow/report_stage.tcl
report_stage eco
