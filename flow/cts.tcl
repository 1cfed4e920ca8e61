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

set attached {}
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
    lappend attached [list $iterm $nearest]
}

# A macro clock pin loads its leaf like some 40 register clock pins (25 fF
# against about 0.6 fF). Hung on a leaf of up to 30 registers, it gave
# closure-1's leaves 47, 53 and 117 clock slews of 69 to 82 ps at TT at
# sign-off (limit 60 ps). Each pin therefore gets a leaf buffer of its own,
# of the same size as the leaf buffer that it was hung on, placed beside that
# buffer and driven by its input net, so that it stays at the level of the
# register leaves. Placed at the pin instead, it drew the wire to the macro
# onto the input net, whose slew then rose at every leaf buffer that it
# drives. A pin with a scheduled offset gets its own buffer
# in the offset step below and is left on the leaf here.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set scheduled {}
set schedule_file constraints/skew_schedule.csv
if {[info exists ::env(SKEW_SCHEDULE)]} { set schedule_file $::env(SKEW_SCHEDULE) }
set schedule [open $schedule_file]
gets $schedule
while {[gets $schedule line] >= 0} {
    if {[string trim $line] ne ""} { lappend scheduled [lindex [split $line ,] 0] }
}
close $schedule
set macro_leaves 0
foreach entry $attached {
    lassign $entry iterm leaf
    set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$sink in $scheduled} continue
    set leaf_driver [net_driver $leaf]
    set parent [[$leaf_driver findITerm A] getNet]
    lassign [location $leaf_driver] x y
    insert_buffer -net [$leaf getName] -load_pins [get_pins $sink] \
        -buffer_cell [[$leaf_driver getMaster] getName] \
        -buffer_name clock_macro_[regsub -all {[^A-Za-z0-9]} $sink _] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set input [[net_driver [$iterm getNet]] findITerm A]
    $input disconnect
    $input connect $parent
    incr macro_leaves
    puts "CTS: $sink on a leaf buffer of its own beside [$leaf_driver getName], driven from [$parent getName]"
}
puts "CTS: $macro_leaves macro clock pins on leaf buffers of their own"

# ============================================================================
# Scheduled offsets
# ============================================================================

# The skew schedule gives each offset sink its offset from the mean arrival
# of smp_clk at SS. An early sink gets a buffer of its own next to its pin,
# whose input moves up the branch one level at a time while that makes the
# sink earlier. A late sink gets delay buffers in front of its pin. Only the
# coefficient macros' read clocks are listed. Their read data feeds the
# update loop back into the same macro and the filter taps.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {name} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    if {![dict exists $arrivals smp_clk ss]} { error "CTS: no smp_clk arrival at $name" }
    return [expr {[dict get $arrivals smp_clk ss] * 1e12}]
}

set delay_cell BUFx4f_ASAP7_75t_SL
set early_cell BUFx16f_ASAP7_75t_SL

# Each level of a branch moves a pin by 15 to 20 ps, so the climb alone
# overshoots: rel23 asked -80 ps and got -95.4 to -98.6 ps. The climb
# therefore goes one level past the aim, and the offset buffer's cell is then
# chosen for the arrival nearest to it, among strong cells only: on run21b
# a BUFx8_R and a BUFx3_SL, chosen so, drove their pins 22 to 29 ps later
# once routed than estimated here. The aim lies offset_bias after the
# scheduled offset, because rel23's routed offsets in the clock check came
# out 6.3 to 10.8 ps (mean 8.8 ps) earlier than the placement estimates
# here. Most of that is the measure: these arrivals are the midpoint of the
# early and late ones, while the clock check takes the late arrival, and 5%
# of OCV lengthens a 90 ps offset by about 7 ps.
set offset_bias 8.8
set offset_candidates {}
foreach size {BUFx16f BUFx12f} {
    foreach tag {SL L R} { lappend offset_candidates ${size}_ASAP7_75t_$tag }
}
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
    set aim [expr {$offset < 0 ? $offset + $offset_bias : $offset}]
    if {$offset < 0} {
        # The sink gets a buffer of its own next to its pin, whose input
        # then climbs its branch while that makes the sink earlier.
        lassign [$iterm getAvgXY] found x y
        set name clock_offset_[regsub -all {[^A-Za-z0-9]} $sink _]
        insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $sink] -buffer_cell $early_cell \
            -buffer_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set buffer [net_driver [$iterm getNet]]
        set input [$buffer findITerm A]
        estimate_parasitics -placement
        set arrival [pin_arrival $sink]
        while {$arrival - $mean > $aim && $moves < 10} {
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
        set best ""
        foreach cell $offset_candidates {
            replace_cell [$buffer getName] $cell
            set measured [expr {[pin_arrival $sink] - $mean}]
            if {$best eq "" || abs($measured - $aim) < abs([lindex $best 1] - $aim)} {
                set best [list $cell $measured]
            }
        }
        replace_cell [$buffer getName] [lindex $best 0]
        estimate_parasitics -placement
        set arrival [expr {$mean + [lindex $best 1]}]
        puts [format "CTS: %s offset buffer %s, aim %.1f ps" $sink [lindex $best 0] $aim]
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
# Write clocks
# ============================================================================

# A coefficient write pin is driven by its write gate alone, and the tree
# builder taps the gate early: rel23's write pins arrived 14 ps before the
# balanced mean to 5 ps after it. A write pin must arrive between the mean
# and 30 ps after it at SS and at FF, so a buffer goes between the gate and
# the pin. The gate and the buffer slow down more at SS against FF than the
# tree does, so every picosecond that they add at SS adds only about half
# of one at FF. The buffer therefore stands beside the gate, which then
# drives a short wire and a sharp edge, and the buffer's cell and place
# (beside the gate or at the pin) are those that keep the widest margin to
# both ends of the window at both corners. Arrivals are the late ones of
# the clock check, against the late mean of the registers.
source flow/clock_arrivals.tcl

# A weak buffer gives the most delay, but run21b's BUFx3_L left 80.8 ps of
# slew at set 3's routed write pin, so the estimated slew at the pin is kept
# within write_slew.
set write_window 30.0
set write_slew   40.0
set write_candidates {}
foreach size {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f} {
    foreach tag {R L SL} { lappend write_candidates ${size}_ASAP7_75t_$tag }
}
estimate_parasitics -placement
set write_means [dict create ss [late_mean ss] ff [late_mean ff]]
set write_pins 0
set coefficient_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend coefficient_macros [$inst getName] }
}
foreach inst [lsort $coefficient_macros] {
    set sink $inst/wclk
    set iterm [[$block findInst $inst] findITerm wclk]
    set gate  [net_driver [$iterm getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "CTS: $sink is not driven by a clock gate"
    }
    lassign [location $gate] gx gy
    lassign [$iterm getAvgXY] found px py
    insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $sink] \
        -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name clock_write_[regsub -all {[^A-Za-z0-9]} $inst _] \
        -location [list [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
    set buffer [net_driver [$iterm getNet]]
    if {$buffer eq $gate} { error "CTS: no buffer between [$gate getName] and $sink" }

    set best ""
    foreach place [list [list $gx $gy] [list $px $py]] {
        $buffer setLocation {*}$place
        estimate_parasitics -placement
        foreach cell $write_candidates {
            replace_cell [$buffer getName] $cell
            set offsets [late_offsets [get_pins $sink] $write_means]
            if {[get_property [get_pins $sink] slew_max] > $write_slew} continue
            set margin [tcl::mathfunc::min {*}$offsets {*}[lmap offset $offsets { expr {$write_window - $offset} }]]
            if {$best eq "" || $margin > [lindex $best 2]} { set best [list $place $cell $margin {*}$offsets] }
        }
    }
    if {$best eq ""} { error "CTS: no write buffer keeps $sink within $write_slew ps of slew" }
    lassign $best place cell margin ss ff
    $buffer setLocation {*}$place
    replace_cell [$buffer getName] $cell
    estimate_parasitics -placement
    incr write_pins
    puts [format "CTS: %s behind %s on %s %s, %.1f ps at SS and %.1f ps at FF from the mean%s" \
        $sink [$gate getName] $cell [expr {$place eq [list $gx $gy] ? "beside the gate" : "at the pin"}] \
        $ss $ff [expr {$margin < 0 ? ", OUTSIDE the window" : ""}]]
}
puts "CTS: $write_pins write clock buffers"

# ============================================================================
# Leaf split
# ============================================================================

# Extraction puts the routed leaf wires well above the placement estimate:
# closure-1's leaf 32 (31 registers over 51 um) read 38 ps of clock slew at
# SS here and 61 ps after routing, and the ratio reached 1.65 among the
# leaves. The sign-off limit is 60 ps at TT, where routed slews read about
# 0.93 of those at SS. A leaf whose estimated slew at SS exceeds
# $leaf_slew_limit is split in two along its longer side: the far half of its
# pins gets a leaf buffer of the same size at its centroid, driven by the
# same input net, and the leaf buffer moves to the centroid of the half that
# it keeps. Both stay at the level of the other leaves. The split follows
# the offset step, which takes the read clock pins off their leaves. A leaf drives
# registers, latches, macros and the tree builder's dummy loads, never
# another tree cell.
set leaf_slew_limit 35
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set loads {}
    set worst 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|ICG|AO22)} [$master getName]]} { set leaf 0 }
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {!$leaf || [llength $loads] < 4 || $worst <= $leaf_slew_limit} continue
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set kept  [lrange $loads 0 [expr {$half - 1}]]
    set moved [lrange $loads $half end]
    set centroid {}
    foreach group [list $kept $moved] {
        set sx 0.0
        set sy 0.0
        foreach load $group {
            set sx [expr {$sx + [lindex $load 1]}]
            set sy [expr {$sy + [lindex $load 2]}]
        }
        lappend centroid [list [expr {$sx / [llength $group] / $dbu}] [expr {$sy / [llength $group] / $dbu}]]
    }
    # One get_pins a pin: a list of escaped names loses its pins.
    set pins {}
    foreach load $moved {
        set iterm [lindex $load 0]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set parent [[$driver findITerm A] getNet]
    insert_buffer -net [$net getName] -load_pins $pins \
        -buffer_cell [[$driver getMaster] getName] -buffer_name clock_split_[$driver getName] \
        -location [lindex $centroid 1]
    set clone [net_driver [[lindex [lindex $moved 0] 0] getNet]]
    if {$clone eq $driver} { error "CTS: [$net getName] was not split" }
    set input [$clone findITerm A]
    $input disconnect
    $input connect $parent
    lassign [lindex $centroid 0] kx ky
    $driver setLocation [expr {round($kx * $dbu)}] [expr {round($ky * $dbu)}]
    incr split
    puts [format "CTS: %s split, %.1f ps estimated at SS, %d + %d pins" \
        [$net getName] $worst [llength $kept] [llength $moved]]
}
detailed_placement
estimate_parasitics -placement
puts "CTS: $split leaves split at an estimated clock slew over $leaf_slew_limit ps at SS"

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
source flow/report_stage.tcl
set slews [open $build/cts_clock_slew.rpt w]
puts $slews [join [clock_pin_slews 20] \n]
close $slews
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db $build/6_cts.odb
