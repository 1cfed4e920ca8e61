# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock pins and post-tree repair
# ----------------------------------------------------------------------------

set input $::env(BUILD_DIR)/5_place.odb
source flow/load.tcl
source flow/scan_trace.tcl
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Settings
# ============================================================================

set clock_ports  {smp_clk tb_clk ring_clk}
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer  BUFx24_ASAP7_75t_SL
set mux_cell     AO22x2_ASAP7_75t_SL
set gate_cell    ICGx4_ASAP7_75t_SL
set hold_margin  5
set setup_margin 0
set max_utilization 80

# The platform estimates clock wires at 51 ohm/um. The trunks run on M5,
# which has 19.
set_wire_rc -clock -layer M5

# ============================================================================
# Clock muxes and gates
# ============================================================================

# The RTL's clock muxes and gates are the smallest cells of their kind. At
# the root of a tree of thousands of sinks their delay counts into the
# insertion delay of every register, so they are sized up, and each mux is
# moved next to its clock port.
set db [ord::get_db]
foreach port $clock_ports {
    set mux [$block findInst u_clocking.u_${port}_mux.u_mux]
    if {$mux eq "NULL"} { error "CTS: no clock mux for $port" }
    $mux swapMaster [$db findMaster $mux_cell]
    set pin [[$block findBTerm $port] getBBox]
    set die [$block getCoreArea]
    set x [expr {max([$die xMin], min([$die xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$die yMin], min([$die yMax] - 2 * $dbu, ([$pin yMin] + [$pin yMax]) / 2))}]
    $mux setLocation $x $y
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster $gate_cell]
        incr gates
    }
}
detailed_placement

# The tree builder moved route-1's smp_clk mux 45 um away from its port, so
# the port's weak driver charged the whole wire and the mux saw a 65 ps slope
# (82 ps from port to mux output at SS). The muxes stay by their ports.
foreach port $clock_ports {
    [$block findInst u_clocking.u_${port}_mux.u_mux] setPlacementStatus FIRM
}
puts "CTS: 3 clock muxes held by their ports, $gates clock gates resized"

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net before the tree is
# built and join the register tree afterwards. A pin that a clock gate drives
# alone stays where it is.
set detached {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] <= 2} continue
        set root [clock_root $net 0]
        lappend detached [list $iterm $root]
        $iterm disconnect
    }
}
puts "CTS: [llength $detached] macro clock pins detached"

# ============================================================================
# Trees
# ============================================================================

# Leaf clusters of at most 30 sinks within 35 um. Route-1's default clusters
# reached 29 sinks over long leaf wires, with 71.5 ps of clock slew at TT on
# the farthest pins against the 60 ps limit.
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 35 \
    -apply_ndr none
repair_clock_nets

# A root buffer beside each mux drives the wire from the port into the
# block. Added before the tree, it would be taken for a sink.
foreach port $clock_ports {
    set mux [$block findInst u_clocking.u_${port}_mux.u_mux]
    lassign [location $mux] x y
    insert_buffer -net [[[$mux findITerm Y] getNet] getName] -buffer_cell $root_buffer \
        -buffer_name clock_root_$port -net_name clock_root_${port}_in \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Each pin joins the leaf net of its own clock whose buffer is nearest. The
# walk up from a leaf ends at a net whose root was found before the tree was
# built, or at a clock gate, whose leaves are never candidates.
proc tree_root {net} {
    global root_of_net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists root_of_net([$net getName])]} { return $root_of_net([$net getName]) }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [clock_root $net 0] }
        if {[string match ICG* [[$driver getMaster] getName]]} { return gated }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return [clock_root $net 0] }
        set net [$input getNet]
    }
    return ""
}
set leaves {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend leaves [list $net $driver [tree_root $net]]
}

foreach entry $detached {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign $leaf net driver leaf_root
        if {$leaf_root ne $root} continue
        lassign [location $driver] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "CTS: no leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $nearest
}

# ============================================================================
# Scheduled offsets
# ============================================================================

# The skew schedule gives each offset sink its offset from the mean arrival
# of smp_clk at SS. An early sink gets a buffer of its own next to its pin,
# whose input moves up the branch one level at a time while that makes the
# sink earlier. A late sink gets delay buffers in front of its pin. Only the
# coefficient macros' read clocks are listed. Their read data feeds the
# update loop back into the same macro and the filter taps, while the write
# clocks stay balanced, since a late write clock adds to the insertion delay.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {name} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    if {![dict exists $arrivals smp_clk ss]} { error "CTS: no smp_clk arrival at $name" }
    return [expr {[dict get $arrivals smp_clk ss] * 1e12}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set delay_cell BUFx4f_ASAP7_75t_SL
set early_cell BUFx16f_ASAP7_75t_SL
set schedule_file constraints/skew_schedule.csv
if {[info exists ::env(SKEW_SCHEDULE)]} { set schedule_file $::env(SKEW_SCHEDULE) }
set schedule [open $schedule_file]
gets $schedule
set mean [mean_clock_arrival smp_clk ss]
while {[gets $schedule line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] sink offset
    lassign [split $sink /] inst_name pin_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set moves 0
    set arrival [pin_arrival $sink]
    if {$offset < 0} {
        # The sink gets a buffer of its own next to its pin, whose input
        # then climbs its branch while that makes the sink earlier.
        lassign [$iterm getAvgXY] found x y
        set name clock_offset_[regsub -all {[^A-Za-z0-9]} $sink _]
        insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $sink] -buffer_cell $early_cell \
            -buffer_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set input [[net_driver [$iterm getNet]] findITerm A]
        estimate_parasitics -placement
        set arrival [pin_arrival $sink]
        while {$arrival - $mean > $offset && $moves < 10} {
            set lower  [$input getNet]
            set driver [net_driver $lower]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            $input disconnect
            $input connect [[$driver findITerm A] getNet]
            estimate_parasitics -placement
            set earlier [pin_arrival $sink]
            if {$earlier >= $arrival} {
                $input disconnect
                $input connect $lower
                estimate_parasitics -placement
                break
            }
            set arrival $earlier
            incr moves
        }
    } else {
        lassign [$iterm getAvgXY] found x y
        while {$arrival - $mean < $offset && $moves < 12} {
            insert_buffer -net [[$iterm getNet] getName] -buffer_cell $delay_cell \
                -buffer_name clock_offset_[regsub -all {[^A-Za-z0-9]} $sink _]_$moves \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            estimate_parasitics -placement
            set arrival [pin_arrival $sink]
            incr moves
        }
    }
    puts [format "CTS: %s %d moves, %.1f ps from the mean (scheduled %s ps)" \
        $sink $moves [expr {$arrival - $mean}] $offset]
}
close $schedule

# ============================================================================
# Trunk rule
# ============================================================================

# Clock nets that feed only tree buffers and clock gates get double width
# and double spacing on M5 and M6.
set widths  {}
set spacing {}
foreach name {M5 M6} {
    set layer [$tech findLayer $name]
    lappend widths  $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacing $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacing

set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|ICG|AO22)} [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "CTS: $trunks trunk nets with the double rule"

# ============================================================================
# tb_clk matched to smp_clk
# ============================================================================

# tb_clk has a few dozen sinks, so its tree is far shorter than smp_clk's,
# and every path between the two would need hold buffers. Buffers at the
# root of tb_clk bring its mean arrival up to that of smp_clk at SS. The SDC
# is read again only once, below, because a port delay that names a
# reference pin cannot be replaced.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tb_root_net ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq "u_clocking.u_tb_clk_mux.u_mux"} {
            set tb_root_net $net
        }
    }
}
if {$tb_root_net eq ""} { error "CTS: no tb_clk mux output" }

set delay_buffer BUFx4f_ASAP7_75t_L
set smp_mean [mean_clock_arrival smp_clk ss]
set tb_mean  [mean_clock_arrival tb_clk ss]
puts [format "CTS: mean arrival at SS, smp_clk %.1f ps, tb_clk %.1f ps" $smp_mean $tb_mean]
lassign [location [$block findInst u_clocking.u_tb_clk_mux.u_mux]] root_x root_y
set added 0
while {$tb_mean < $smp_mean - 10 && $added < 40} {
    set name tb_clk_delay_$added
    insert_buffer -net [$tb_root_net getName] -buffer_cell $delay_buffer -buffer_name $name \
        -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
    incr added
    estimate_parasitics -placement
    set tb_mean [mean_clock_arrival tb_clk ss]
}
puts [format "CTS: %d delay buffers on tb_clk, mean arrival %.1f ps against %.1f ps" $added $tb_mean $smp_mean]
detailed_placement

# ============================================================================
# Repair with propagated clocks
# ============================================================================

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_clock_skew -setup > $build/cts_skew.rpt
report_clock_skew -hold >> $build/cts_skew.rpt
report_clock_latency > $build/cts_latency.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -format full_clock_expanded > $build/cts_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -format full_clock_expanded > $build/cts_hold_ff.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db $build/6_cts.odb
