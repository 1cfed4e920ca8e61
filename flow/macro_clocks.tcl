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

write_db $build/9_macro_clocks.odb
