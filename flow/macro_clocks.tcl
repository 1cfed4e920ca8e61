# ----------------------------------------------------------------------------
# macro_clocks.tcl : macro clock pins against their clock gates
# ----------------------------------------------------------------------------

set input $::env(BUILD_DIR)/9_eco2.odb
source flow/load.tcl

set block [ord::get_db_block]

# ============================================================================
# Gate of each macro clock pin
# ============================================================================

# Each macro clock pin is clocked either by the clock gate of its own unit
# (a write gate) or by the ungated smp_clk root. The walk up the tree from a
# net ends at the first clock gate or at the root mux.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc tree_head {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] || [string match AO22* $master]} { return [$driver getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The unit of a macro (u_coef0.u_mem.u_ram) and of a gate
# (u_coef0.u_mem.u_write_gate.u_icg) is the instance above them.
proc unit_of {name levels} {
    return [join [lrange [split $name .] 0 end-$levels] .]
}

set root_mux u_clocking.u_smp_clk_mux.u_mux

# ============================================================================
# Ungated register leaves
# ============================================================================

set leaves {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers == 0 || [tree_head $net] ne $root_mux} continue
    lappend leaves [list $net $driver]
}

# ============================================================================
# Misplaced pins
# ============================================================================

# A pin whose walk ends at a clock gate of another unit was hung on a gated
# leaf by the tree stage. It moves to the nearest ungated register leaf.
set changed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        set head [tree_head $net]
        if {$head eq $root_mux} continue
        if {$head ne "" && [unit_of $head 2] eq [unit_of [$inst getName] 1]} continue
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign $leaf leaf_net driver
            set bx [[$driver getBBox] xMin]
            set by [[$driver getBBox] yMin]
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf_net
                set best $distance
            }
        }
        if {$nearest eq ""} { error "macro clocks: no ungated leaf for [$inst getName]" }
        puts "macro clocks: [$inst getName]/[[$iterm getMTerm] getName] moves from $head to [$nearest getName]"
        $iterm disconnect
        $iterm connect $nearest
        lappend changed $net $nearest
    }
}

# ============================================================================
# Reroute
# ============================================================================

# The wires of both nets of each moved pin go. The detailed router keeps
# every other wire and routes only those nets.
if {[llength $changed] > 0} {
    foreach net [lsort -unique $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -congestion_iterations 30 -congestion_report_file $build/macro_clocks_congestion.rpt
    detailed_route -output_drc $build/macro_clocks_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "macro clocks: $violations router violations"
    if {$violations > 0} {
        error "macro clocks: $violations router violations remain, see $build/macro_clocks_drc.rpt"
    }
}
puts "macro clocks: [expr {[llength $changed] / 2}] pins moved"

# ============================================================================
# Clock buffer flavours
# ============================================================================

# Each coefficient write pin must arrive between the balanced mean and 30 ps
# after it at SS and at FF, and each read clock near its scheduled offset.
# The tree stage places them on placement estimates, and the routed wires
# move them by a few picoseconds. The Vt flavours of a cell share its
# footprint and pin shapes, so on the routed layout the write buffer, the
# write gate and the read offset buffer take the flavours that fit best on
# extracted parasitics, without new wires.
#
# Those parasitics are the second ECO round's own (9_eco2.spef), which the
# flavours leave valid. An extraction in this session would drop the
# router's patches from the database that it writes (118,499 min-area and
# other patches on run21e, whose sign-off then found 15,598 M2 min-area and
# 6,585 corner spacing misses in the routing check, and a GDS without them),
# so a stage that has moved pins and routed them stops here.
if {[llength $changed] > 0} {
    error "macro clocks: pins moved and routed; 9_eco2.spef no longer fits, and an extraction here would drop the router's patches"
}
foreach corner {ss ff} { read_spef -corner $corner $build/9_eco2.spef }
set ::clock_tree_built 1
read_sdc constraints/func.sdc

source flow/clock_arrivals.tcl
set late_means [dict create ss [late_mean ss] ff [late_mean ff]]

proc flavours {inst} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem]} {
        error "macro clocks: [$inst getName] has no Vt flavours"
    }
    return [lmap tag {SL L R} { [ord::get_db] findMaster $stem$tag }]
}

# A flavour is taken only if it keeps every path through the macro's pins
# at no less than 2 ps of setup and 2 ps of hold, or no worse than before
# where a path was already below that. Hold is repaired before this stage
# and nowhere after it, and the flow's final slack equalled sign-off's on
# rel23 (+5.5 ps), so the margin stands for the extraction's spread.
proc macro_slacks {inst_name} {
    sta::worst_slack_cmd max
    set setup ""
    set hold ""
    foreach pin [get_pins $inst_name/*] {
        if {[get_property $pin lib_pin_name] in {rclk wclk}} continue
        set slack_max [get_property $pin slack_max]
        set slack_min [get_property $pin slack_min]
        if {[string is double -strict $slack_max] && ($setup eq "" || $slack_max < $setup)} { set setup $slack_max }
        if {[string is double -strict $slack_min] && ($hold eq "" || $slack_min < $hold)} { set hold $slack_min }
    }
    if {$setup eq "" || $hold eq ""} { error "macro clocks: no timed path at $inst_name" }
    return [list $setup $hold]
}

proc keeps {before after} {
    lassign $before setup hold
    lassign $after new_setup new_hold
    return [expr {$new_setup >= min(2.0, $setup) && $new_hold >= min(2.0, $hold)}]
}

set write_window 30.0
foreach set_index {0 1 2 3} {
    set iterm [[$block findInst u_coef$set_index.u_mem.u_ram] findITerm wclk]
    set buffer [net_driver [$iterm getNet]]
    set gate [net_driver [[$buffer findITerm A] getNet]]
    if {![string match BUF* [[$buffer getMaster] getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
        error "macro clocks: u_coef$set_index write pin is not behind a buffer and its gate"
    }
    set pin [get_pins u_coef$set_index.u_mem.u_ram/wclk]
    set before [late_offsets $pin $late_means]
    set slacks [macro_slacks u_coef$set_index.u_mem.u_ram]
    set best [list -1e9 [$gate getMaster] [$buffer getMaster] {*}$before]
    foreach gate_master [flavours $gate] {
        $gate swapMaster $gate_master
        foreach buffer_master [flavours $buffer] {
            $buffer swapMaster $buffer_master
            lassign [late_offsets $pin $late_means] ss ff
            set margin [tcl::mathfunc::min $ss $ff [expr {$write_window - $ss}] [expr {$write_window - $ff}]]
            set after [macro_slacks u_coef$set_index.u_mem.u_ram]
            puts [format "macro clocks:   u_coef%d gate %s, buffer %s: %.1f / %.1f ps, macro pins' setup %.1f ps, hold %.1f ps" \
                $set_index [$gate_master getName] [$buffer_master getName] $ss $ff {*}$after]
            if {$margin > [lindex $best 0] && [keeps $slacks $after]} {
                set best [list $margin $gate_master $buffer_master $ss $ff]
            }
        }
    }
    lassign $best margin gate_master buffer_master ss ff
    $gate swapMaster $gate_master
    $buffer swapMaster $buffer_master
    puts [format "macro clocks: u_coef%d write pin %.1f / %.1f ps from the late mean at SS / FF, was %.1f / %.1f, gate %s, buffer %s%s" \
        $set_index $ss $ff {*}$before [$gate_master getName] [$buffer_master getName] \
        [expr {$margin < 0 ? ", OUTSIDE the window" : ""}]]
}

# Data cells in the R or L flavour on the worst setup path through a
# macro's pins take the SL flavour, the worst path first, until the pins'
# setup reaches the target or the worst path has no such cell left. The
# flavours share footprint and pins, so no wire changes. Returns the swaps
# as {instance master} pairs.
proc speed_paths {inst_name target} {
    set swaps {}
    for {set round 0} {$round < 20} {incr round} {
        set ends [find_timing_paths -through [get_pins $inst_name/*] -path_delay max -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} { error "macro clocks: no setup path through $inst_name" }
        if {[get_property [lindex $ends 0] slack] >= $target} break
        set changed 0
        foreach point [get_property [lindex $ends 0] points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
            $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
            lappend swaps [list $inst $master]
            set changed 1
        }
        if {!$changed} break
    }
    return $swaps
}

proc undo_swaps {swaps} {
    foreach swap [lreverse $swaps] {
        lassign $swap inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}

# Worst setup and hold slack of the whole block, in ps
proc block_slacks {} {
    return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Each read clock takes the offset buffer flavour nearest its scheduled
# offset within the offset limit. A flavour that leaves the macro's pins
# short of setup may take it back from the SL flavour on the data paths
# through them (run21e: set 3's loop met +5.0 ps at -120.4 ps with a
# BUFx16f_SL, beyond the 120 ps limit, and missed by 0.5 ps at -114.9 ps
# with the L flavour, on a path through four MAJx2_R and AO21x1_R cells),
# provided the whole block keeps its setup and hold slack (or 2 ps each).
set offset_limit 120.0
set schedule [open constraints/skew_schedule.csv]
gets $schedule
while {[gets $schedule line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] sink scheduled
    lassign [split $sink /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set buffer [net_driver [$iterm getNet]]
    set pin [get_pins $sink]
    set original [$buffer getMaster]
    set before [lindex [late_offsets $pin $late_means] 0]
    set slacks [macro_slacks $inst_name]
    set block_before [block_slacks]
    set candidates {}
    foreach buffer_master [flavours $buffer] {
        $buffer swapMaster $buffer_master
        set offset [lindex [late_offsets $pin $late_means] 0]
        lappend candidates [list [expr {abs($offset) > $offset_limit ? 1 : 0}] [expr {abs($offset - $scheduled)}] $offset $buffer_master]
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 [lsort -real -index 1 $candidates]] {
        lassign $candidate beyond distance offset buffer_master
        $buffer swapMaster $buffer_master
        set swaps {}
        if {![keeps $slacks [macro_slacks $inst_name]]} {
            set swaps [speed_paths $inst_name [expr {min(2.0, [lindex $slacks 0])}]]
        }
        set after [macro_slacks $inst_name]
        set block_after [block_slacks]
        set fits [expr {[keeps $slacks $after] && [keeps $block_before $block_after]}]
        puts [format "macro clocks:   %s buffer %s: %.1f ps, %d data cells to SL, macro pins' setup %.1f ps, hold %.1f ps, block %.1f / %.1f ps%s" \
            $sink [$buffer_master getName] $offset [llength $swaps] {*}$after {*}$block_after [expr {$fits ? "" : ", refused"}]]
        if {$fits} {
            set chosen [list $offset $buffer_master [llength $swaps]]
            break
        }
        undo_swaps $swaps
    }
    if {$chosen eq ""} {
        $buffer swapMaster $original
        set chosen [list $before $original 0]
    }
    lassign $chosen offset buffer_master swapped
    puts [format "macro clocks: %s %.1f ps from the late mean at SS (scheduled %s), was %.1f, buffer %s, %d data cells to SL%s" \
        $sink $offset $scheduled $before [$buffer_master getName] $swapped \
        [expr {abs($offset) > $offset_limit ? ", BEYOND the offset limit" : ""}]]
}
close $schedule

write_db $build/9_macro_clocks.odb
