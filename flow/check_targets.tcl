# ----------------------------------------------------------------------------
# check_targets.tcl : floorplan and scan targets of a placed database
# ----------------------------------------------------------------------------

set input $::env(CHECK_DB)
source flow/load.tcl
source flow/scan_trace.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# ============================================================================
# Targets
# ============================================================================

set utilization_target    53.0
set utilization_tolerance 2.0
set aspect_target         2.5
set aspect_tolerance      0.1
set halo_min              2.0
set channel_min           10.0
set chain_count           8
set chain_balance         1.02
set crossings_max         2
set top_layer             M7
set clock_ports           {smp_clk tb_clk ring_clk}

# Edge of each port, by prefix or name
set port_edges {
    phy_*        west
    acq_*        east
    trig_*       north
    smp_clk      north
    tb_clk       north
    smp_rst_n    north
    tb_rst_n     north
    ring_*       south
    scan_*       south
    test_mode    south
}

set misses 0
set pending_misses 0

# Misses listed in signoff/pending under check_targets.ITEM still print as
# FAIL but do not fail the check. A row whose item passes must be removed.
set pending [dict create]
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^check_targets\.(\S+)\s+(.+)$} $line -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $channel
}
proc verdict {ok item detail} {
    global misses pending_misses pending
    if {$ok && [dict exists $pending $item]} {
        puts [format "FAIL  %-22s %s, passes under a pending row: remove the row" $item $detail]
        incr misses
    } elseif {$ok} {
        puts [format "PASS  %-22s %s" $item $detail]
    } elseif {[dict exists $pending $item]} {
        puts [format "FAIL  %-22s %s (pending: %s)" $item $detail [dict get $pending $item]]
        incr pending_misses
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr misses
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Outline and utilization
# ============================================================================

set core [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] aspect_ratio \
    [format "core %.2f x %.2f um, %.3f (target %.1f +- %.1f)" \
        $core_width $core_height $aspect $aspect_target $aspect_tolerance]

# Utilization is a floorplan target: synthesized cells and macros over the
# core, without taps, read from the floorplan's own database.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_floorplan.odb
set used 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / [$core area]}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% at the floorplan (target %.0f%% +- %.0f)" $utilization $utilization_target $utilization_tolerance]

# ============================================================================
# Macros
# ============================================================================

# Orientation R0 or MY, and on the pin edge (west for R0, east for MY) a
# channel inside the core, clear of other macros, with most of the macro's
# logic on that side. No cell lies in the halo.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# A database is legal once every cell stands on a row's grid.
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_y      [lindex $row_origin 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {([lindex [$inst getOrigin] 1] - $row_y) % $row_height != 0} {
        set legal 0
        break
    }
}
verdict [expr {[llength $macros] == 9}] macro_count "[llength $macros] macros"

foreach macro $macros {
    set name   [$macro getName]
    set orient [$macro getOrient]
    set box    [$macro getBBox]
    set lx [microns [$box xMin]]
    set ly [microns [$box yMin]]
    set ux [microns [$box xMax]]
    set uy [microns [$box yMax]]
    verdict [expr {$orient in {R0 MY}}] macro_orientation "$name $orient"

    if {$orient eq "MY"} {
        set channel [list $ux $ly [expr {$ux + $channel_min}] $uy]
        set pin_side east
    } else {
        set channel [list [expr {$lx - $channel_min}] $ly $lx $uy]
        set pin_side west
    }
    lassign $channel cx0 cy0 cx1 cy1
    set clear [expr {$cx0 >= [microns [$core xMin]] && $cx1 <= [microns [$core xMax]]}]
    foreach other $macros {
        if {$other eq $macro} continue
        set obox [$other getBBox]
        if {[microns [$obox xMin]] < $cx1 && [microns [$obox xMax]] > $cx0 &&
            [microns [$obox yMin]] < $cy1 && [microns [$obox yMax]] > $cy0} {
            set clear 0
        }
    }
    verdict $clear macro_channel [format "%s %.0f um %s, x %.1f to %.1f" $name $channel_min $pin_side $cx0 $cx1]

    # Logic side: for each signal pin whose net reaches a few cells, the side
    # of the macro on which those cells lie on average
    set toward 0
    set away   0
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set xs {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $macro} { lappend xs [lindex [location [$other getInst]] 0] }
        }
        if {[llength $xs] == 0 || [llength $xs] > 32} continue
        set mean [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
        if {($pin_side eq "west") == ($mean < ($lx + $ux) / 2)} {
            incr toward
        } else {
            incr away
        }
    }
    verdict [expr {$toward >= $away}] macro_pins_to_logic "$name $pin_side: $toward nets on the pin side, $away beyond"

    # No row reaches into the halo. Cells are counted once they are legal.
    set rows_in 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[microns [$rbox xMax]] > $lx - $halo_min && [microns [$rbox xMin]] < $ux + $halo_min &&
            [microns [$rbox yMax]] > $ly - $halo_min && [microns [$rbox yMin]] < $uy + $halo_min} {
            incr rows_in
        }
    }
    set intruders 0
    if {$legal} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set ibox [$inst getBBox]
            if {[microns [$ibox xMax]] > $lx - $halo_min && [microns [$ibox xMin]] < $ux + $halo_min &&
                [microns [$ibox yMax]] > $ly - $halo_min && [microns [$ibox yMin]] < $uy + $halo_min} {
                incr intruders
            }
        }
    }
    verdict [expr {$rows_in == 0 && $intruders == 0}] macro_halo \
        "$name $rows_in rows and $intruders cells within $halo_min um[expr {$legal ? "" : ", cells not legalized yet"}]"
}

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]
set wrong {}
set unmapped {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern edge} $port_edges {
        if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
    }
    if {$expected eq ""} {
        lappend unmapped $name
        continue
    }
    set box [$bterm getBBox]
    set edge ""
    if {[$box xMin] <= [$die xMin]} { set edge west }
    if {[$box xMax] >= [$die xMax]} { set edge east }
    if {[$box yMin] <= [$die yMin]} { set edge south }
    if {[$box yMax] >= [$die yMax]} { set edge north }
    if {$edge ne $expected} { lappend wrong "$name:$edge" }
}
verdict [expr {[llength $unmapped] == 0}] pin_prefixes "unmapped: [llength $unmapped] [lrange $unmapped 0 4]"
verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] off their edge [lrange $wrong 0 4]"

# ============================================================================
# Routing layers
# ============================================================================

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level <= $top_level}] routing_layers \
    "signal layers $signal_layers, clock $clock_layers, block maximum level $max_level (M7 is $top_level)"

set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
verdict [expr {[llength $high] == 0}] top_layer "[llength [lsort -unique $high]] pins or straps above $top_layer"

# ============================================================================
# Scan registers
# ============================================================================

# Every register is an SDFH but the reset chain heads (DFFASRHQN). Lockup
# latches are the only latches.
set scan_flops {}
set heads 0
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFFASRHQN* $master]} {
        incr heads
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] &&
              !([string match DLL* $master] && [string match scan_lockup_* [$inst getName]]) &&
              ![string match ICG* $master]} {
        lappend others "[$inst getName] $master"
    }
}
verdict [expr {[llength $scan_flops] > 0 && [llength $others] == 0}] scan_flops \
    "[llength $scan_flops] scan registers, $heads reset chain heads, [llength $others] others [lrange $others 0 2]"

# ============================================================================
# Chains
# ============================================================================

# Each chain is followed from scan_in through SI and QN, and lockup latches,
# to scan_out. Buffers and inverters that repair put on the way are passed.
proc next_stage {net depth} {
    if {$net eq "NULL" || $depth > 8} { return "" }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
        if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} { return [list latch $inst] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            set found [next_stage [$output getNet] [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set seen [dict create]
set lengths {}
set crossings {}
set chain_faults {}
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set changes 0
    set previous ""
    set previous_root ""
    set latched 0
    while {1} {
        lassign [next_stage $net 0] kind next
        if {$kind eq ""} {
            lappend chain_faults "chain $k breaks after $length registers"
            break
        }
        if {$kind eq "port"} {
            if {$next ne "scan_out\[$k\]"} {
                lappend chain_faults "chain $k ends on $next"
            }
            break
        }
        if {$kind eq "latch"} {
            set latched 1
            set net [[$next findITerm Q] getNet]
            continue
        }
        if {[dict exists $seen $next]} {
            lappend chain_faults "chain $k meets [$next getName] twice"
            break
        }
        dict set seen $next $k
        set root [clock_root [[$next findITerm CLK] getNet] 0]
        if {$previous ne "" && $root ne $previous_root} {
            incr changes
            if {!$latched} {
                lappend chain_faults "chain $k changes tree at [$next getName] without a lockup latch"
            }
        }
        set latched 0
        set previous $next
        set previous_root $root
        incr length
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    lappend crossings $changes

    # The last register may not be the first stage of a synchronizer.
    if {$previous ne ""} {
        set driver [flop_driver [[$previous findITerm D] getNet]]
        if {$driver ne "" && ([string match DFFASR* [[$driver getMaster] getName]] ||
            [clock_root [[$driver findITerm CLK] getNet] 0] ne [clock_root [[$previous findITerm CLK] getNet] 0])} {
            lappend chain_faults "chain $k ends on synchronizer stage [$previous getName]"
        }
    }
}
verdict [expr {[llength $chain_faults] == 0}] chain_structure "lengths $lengths [lrange $chain_faults 0 2]"
verdict [expr {[dict size $seen] == [llength $scan_flops]}] chain_coverage \
    "[dict size $seen] of [llength $scan_flops] scan registers on the $chain_count chains"

# Registers only, lockup latches not counted
set mean    [expr {double([tcl::mathop::+ 0 {*}$lengths]) / $chain_count}]
set longest [tcl::mathfunc::max 0 {*}$lengths]
verdict [expr {$mean > 0 && $longest <= $chain_balance * $mean}] chain_balance \
    [format "longest %d registers, mean %.1f, limit %.2f x mean" $longest $mean $chain_balance]

# A chain enters and leaves at most one run of another tree.
set most [tcl::mathfunc::max 0 {*}$crossings]
verdict [expr {$most <= $crossings_max}] chain_crossings \
    "tree boundaries per chain $crossings, at most $crossings_max"

# ============================================================================
# Verdict
# ============================================================================

if {$misses > 0} {
    puts "check_targets: $misses misses, $pending_misses pending"
    exit 1
}
if {$pending_misses > 0} {
    puts "check_targets: $pending_misses misses, all pending"
    exit 0
}
puts "check_targets: all targets met"
exit 0
