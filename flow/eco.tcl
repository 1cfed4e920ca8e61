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

# Hold endpoints on the extracted parasitics, with their nets
set hold_misses {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path pin]
    dict set hold_misses [get_full_name $pin] [list [get_full_name [get_nets -of_objects $pin]] [expr {[$path slack] * 1e12}]]
}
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

# Hold endpoints that repair left alone
#
# repair_timing estimates again the parasitics of the nets that it looks at.
# On run21f it read a scan input 94 um from its driver
# (u_fir3.product_low[52]/SI, -4.3 ps at FF on the extracted parasitics) at
# +1.1 ps on the estimates of that net, and inserted nothing in either round.
# An endpoint that missed hold on the extracted parasitics and still hangs on
# the same net gets slow buffers beside it, one for each 5 ps that it lacks
# to the margin, at most three. The estimates cannot judge them either, so
# the count rests on run21f's extracted parasitics, on which one BUFx2_R
# beside that scan input gained 5.3 ps.
set hold_cell BUFx2_ASAP7_75t_R
set hold_step 5.0
set dbu [$block getDbUnitsPerMicron]
set hold_buffers 0
dict for {pin_name miss} $hold_misses {
    lassign $miss net_name slack
    set pin [get_pins $pin_name]
    if {[get_full_name [get_nets -of_objects $pin]] ne $net_name} continue
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    set count [expr {min(3, max(1, int(ceil(($hold_margin - $slack) / $hold_step))))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        # Without a name given, insert_buffer crashed (signal 11 in makeNewInstName)
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin_name] -location [list $x $y] \
            -buffer_name eco_hold_[string range $eco_to 2 end]_[incr hold_buffers]
    }
    puts [format "eco: hold at %s left by repair, %.1f ps extracted, %d buffers" $pin_name $slack $count]
}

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

# The wires of a list of nets go; special nets keep theirs.
proc destroy_wires {nets} {
    set removed 0
    foreach net $nets {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

# A name as the router prints it has its brackets escaped; the database may
# hold it either way.
proc find_named {block kind name} {
    set object [$block find$kind $name]
    if {$object eq "NULL"} { set object [$block find$kind [string map {\\ {}} $name]] }
    if {$object eq "NULL"} { error "eco: $kind $name, named by the router, not found" }
    return $object
}

# Detailed routing of the nets without wires, the other wires kept.
#
# On a routed block of this size the router can stop with a pin without an
# access point (DRT-1231) on an instance whose nets kept their wires (rev2-1
# at u_lms.u_update.minuend[3]/SE, run21c at u_lms.fill_word[1]). The wires
# of that instance's nets then go and the nets are routed again; on run21c
# that passed the pin.
#
# The router can also end with violations that no incremental routing
# removes: run21c's first round kept the same 37 through 60 iterations,
# through two further routing passes, through two attempts with the wires of
# every net named in them removed, and through a route of the whole block
# from the guides that it kept; with one free site beside each new cell
# (run21d) 39 remained, and moving the changed cells near them by a row
# left the same 37, since legalization put them back. Remaining violations
# therefore lead to a new global route of the whole block with the global
# routing stage's settings, and a detailed route of every net from it, as
# the routing stage does.
proc route_changed {block build eco_to} {
    set report $build/${eco_to}_drc.rpt
    set log_name $build/[string range $eco_to 2 end].log
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        # An attempt ends after 16 iterations: run21c's first round fell
        # from 498 to 39 violations in two and then stayed.
        if {[catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 16} message]} {
            if {$message ne "DRT-1231"} { error $message }
            set file [open $log_name]
            set text [read $file]
            close $file
            set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
            if {[llength $found] == 0} { error "eco: DRT-1231 without a pin in the log" }
            set pin_name [lindex $found end]
            set inst [find_named $block Inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
            set removed [destroy_wires $nets]
            puts "eco: attempt $attempt, DRT-1231 on $pin_name: wires of $removed nets removed, routing again"
            continue
        }
        set violations [detailed_route_num_drvs]
        puts "eco: attempt $attempt, $violations router violations"
        if {$violations == 0} { return }
        break
    }

    # The global routing stage's settings (flow/grt.tcl)
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20
    # The wires go first: the global router keeps the routes of nets that
    # have wires and routes only the others.
    set removed [destroy_wires [$block getNets]]
    puts "eco: the whole block routed again, wires of $removed nets removed"
    global_route -congestion_iterations 30 -critical_nets_percentage 10 -resistance_aware -verbose \
        -congestion_report_file $build/${eco_to}_congestion_whole.rpt
    detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: whole block, $violations router violations"
    if {$violations > 0} {
        error "eco: $violations router violations remain after routing the whole block again, see $report"
    }
}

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
    route_changed $block $build $eco_to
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
