# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

set input $::env(BUILD_DIR)/3_pdn.odb
source flow/load.tcl
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Settings
# ============================================================================

set chain_count  8
set clock_ports  {smp_clk tb_clk ring_clk}
set lockup_cell  DLLx1_ASAP7_75t_L
set port_buffer  BUFx2_ASAP7_75t_L

# Registers that the RTL keeps out of scan, by instance name
set nonscan_patterns {}

# ============================================================================
# Swap
# ============================================================================

# scan_replace does not serve this kit, so each DFFHQN is rebuilt as the SDFH
# of the same drive and threshold. Both drive QN with the inverse of the
# captured bit, so the function is unchanged. The reset chain heads
# (DFFASRHQN) have no scan twin and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $nonscan_patterns {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        lappend kept "$name $master_name"
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "Scan: $swapped registers swapped to SDFH"
foreach entry $kept {
    puts "Scan: kept out of scan: $entry"
}

# Every clock gate's test enable follows scan_en.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_enable} {
            $enable disconnect
            $enable connect $scan_enable
            puts "Scan: [$inst getName]/SE tied to scan_en"
        }
    }
}

# ============================================================================
# Rough placement
# ============================================================================

# Chain membership and the first order follow this placement. The place
# stage places again and then orders each chain on its own placement, with
# the members and tree runs chosen here (scan_order.tcl).
global_placement -density 0.60

# ============================================================================
# Clock trees
# ============================================================================

source flow/scan_trace.tcl

set root_of_flop [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet] 0]
    if {$root eq ""} {
        error "Scan: no functional clock reaches [$inst getName]"
    }
    dict set root_of_flop $inst $root
}

# ============================================================================
# Synchronizer stages
# ============================================================================

# A register that samples another tree, or a reset chain head, starts a
# synchronizer. Each such stage goes directly ahead of the one register it
# feeds, so that its output reaches nothing but the next stage and no chain
# ends on it.
set stage_ahead_of [dict create]
set in_stage       [dict create]
foreach inst [dict keys $root_of_flop] {
    set driver [flop_driver [[$inst findITerm D] getNet]]
    if {$driver eq ""} continue
    set crossing [expr {![dict exists $root_of_flop $driver] ||
                        [dict get $root_of_flop $driver] ne [dict get $root_of_flop $inst]}]
    if {$crossing || [string match DFFASR* [[$driver getMaster] getName]]} {
        dict set in_stage $inst 1
    }
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [dict keys $root_of_flop] {
        if {[dict exists $in_stage $inst]} continue
        set driver [flop_driver [[$inst findITerm D] getNet]]
        if {$driver ne "" && [dict exists $in_stage $driver] &&
            [dict get $root_of_flop $driver] eq [dict get $root_of_flop $inst]} {
            dict set in_stage $inst 1
            set changed 1
        }
    }
}
dict for {inst flag} $in_stage {
    set loads {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [dict exists $root_of_flop $next] &&
        [dict get $root_of_flop $next] eq [dict get $root_of_flop $inst]} {
        dict set stage_ahead_of $next $inst
    }
}

# ============================================================================
# Units
# ============================================================================

# A unit is a register with the synchronizer stages ahead of it. Units are
# never split, and each lies at its last register.
set ahead [dict create]
foreach inst [dict values $stage_ahead_of] {
    dict set ahead $inst 1
}
set units {}
set registers_of_root [dict create]
foreach inst [dict keys $root_of_flop] {
    if {[dict exists $ahead $inst]} continue
    set members [list $inst]
    set current $inst
    while {[dict exists $stage_ahead_of $current] && [llength $members] < 8} {
        set current [dict get $stage_ahead_of $current]
        set members [linsert $members 0 $current]
    }
    set root [dict get $root_of_flop $inst]
    lappend units [list $members $root {*}[location $inst]]
    dict incr registers_of_root $root [llength $members]
}
set total 0
dict for {root count} $registers_of_root {
    incr total $count
    puts "Scan: $root $count registers"
}

# ============================================================================
# Chain allocation
# ============================================================================

# Chains are vertical slices of the whole block, balanced by register count.
# The tree with the most registers is spread over all chains. Each other tree
# goes whole, as one run, into the chain whose slice centre lies nearest its
# median register, so that a chain meets a tree boundary only where it enters
# and leaves that run. Two such trees never share a chain.
set main_root ""
dict for {root count} $registers_of_root {
    if {$main_root eq "" || $count > [dict get $registers_of_root $main_root]} {
        set main_root $root
    }
}
if {[dict size $registers_of_root] > $chain_count} {
    error "Scan: more clock trees than chains"
}

set quota {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend quota [expr {round(($k + 1) * double($total) / $chain_count) -
                         round($k * double($total) / $chain_count)}]
}

# Slice centres of an even cut, for the choice of chain
set by_x [lsort -integer -index 2 $units]
set slice_x {}
set slice_of_rank {}
set count 0
set k 0
foreach unit $by_x {
    lappend slice_of_rank $k
    incr count [llength [lindex $unit 0]]
    if {$count >= round(($k + 1) * double($total) / $chain_count) && $k < $chain_count - 1} {
        incr k
    }
}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [lsearch -exact -integer $slice_of_rank $k]
    set last  [lsearch -exact -integer -all $slice_of_rank $k]
    set last  [lindex $last end]
    lappend slice_x [expr {([lindex $by_x $first 2] + [lindex $by_x $last 2]) / 2}]
}

set chain_of_root [dict create]
set taken [dict create]
set run_roots [lsort -command {apply {{a b} {
    expr {[dict get $::registers_of_root $b] - [dict get $::registers_of_root $a]}
}}} [lsearch -all -inline -not -exact [dict keys $registers_of_root] $main_root]]
foreach root $run_roots {
    set xs {}
    foreach unit $units {
        if {[lindex $unit 1] eq $root} { lappend xs [lindex $unit 2] }
    }
    set median [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set best -1
    for {set k 0} {$k < $chain_count} {incr k} {
        if {[dict exists $taken $k]} continue
        if {$best < 0 || abs([lindex $slice_x $k] - $median) < abs([lindex $slice_x $best] - $median)} {
            set best $k
        }
    }
    dict set chain_of_root $root $best
    dict set taken $best $root
    lset quota $best [expr {[lindex $quota $best] - [dict get $registers_of_root $root]}]
    puts "Scan: $root registers go to chain $best as one run"
}

# The main tree's units fill the chains west to east, each up to what its
# quota leaves after its run.
set main_units [dict create]
set run_units  [dict create]
set k 0
set count 0
foreach unit $by_x {
    set root [lindex $unit 1]
    if {$root ne $main_root} {
        dict lappend run_units [dict get $chain_of_root $root] $unit
        continue
    }
    set size [llength [lindex $unit 0]]
    if {$k < $chain_count - 1 && $count + $size / 2.0 > [lindex $quota $k]} {
        incr k
        set count 0
    }
    dict lappend main_units $k $unit
    incr count $size
}

# ============================================================================
# Ordering
# ============================================================================

# A slice runs north through its west half and back south through its east
# half, so that both ends lie at its south end, towards the scan pins.
proc serpentine {units} {
    set by_x [lsort -integer -index 2 $units]
    set half [expr {[llength $by_x] / 2}]
    return [concat [lsort -integer -index 3 [lrange $by_x 0 [expr {$half - 1}]]] \
                   [lsort -integer -decreasing -index 3 [lrange $by_x $half end]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3])}]
}

# A synchronizer's first stage samples another tree or a reset chain head.
proc first_stage {inst} {
    set driver [flop_driver [[$inst findITerm D] getNet]]
    if {$driver eq ""} { return 0 }
    return [expr {[string match DFFASR* [[$driver getMaster] getName]] ||
                  [clock_root [[$driver findITerm CLK] getNet] 0] ne [dict get $::root_of_flop $inst]}]
}

set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set order [serpentine [dict get $main_units $k]]

    # A run goes in, either way round, where it lengthens the chain least,
    # never at either end.
    if {[dict exists $run_units $k]} {
        set run [serpentine [dict get $run_units $k]]
        set best_cost ""
        for {set i 1} {$i < [llength $order]} {incr i} {
            set before [lindex $order [expr {$i - 1}]]
            set after  [lindex $order $i]
            foreach way {forward reverse} {
                set segment [expr {$way eq "forward" ? $run : [lreverse $run]}]
                set cost [expr {[distance $before [lindex $segment 0]] +
                                [distance [lindex $segment end] $after] - [distance $before $after]}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost  $cost
                    set best_index $i
                    set best_block $segment
                }
            }
        }
        set order [linsert $order $best_index {*}$best_block]
    }

    # No chain ends on a synchronizer's first stage or inside a run.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && ([lindex $order $last 1] ne $main_root ||
                         [first_stage [lindex $order $last 0 end]])} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set unit  [lindex $order $last]
        set order [lreplace $order $last $last]
        lappend order $unit
    }

    set chain {}
    foreach unit $order {
        lappend chain {*}[lindex $unit 0]
    }
    lappend chains $chain
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst other} {
    lassign [location $other] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set report [open $build/scan_chains.rpt w]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set previous ""
    foreach inst $chain {
        set to   [dict get $root_of_flop $inst]
        set from [expr {$previous eq "" ? $to : [dict get $root_of_flop $previous]}]
        if {$from ne $to} {
            # Lockup latch, open while the launching clock is low. It is named
            # after the two trees, so that its name does not depend on the
            # placement while each tree has one run.
            set name [format "scan_lockup_%s_to_%s" [regsub {_clk$} $from ""] [regsub {_clk$} $to ""]]
            set suffix 1
            set base $name
            while {[$block findInst $name] ne "NULL"} {
                set name ${base}_[incr suffix]
            }
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            place_near $latch $inst
            puts "Scan: chain $k $name from [$previous getName] to [$inst getName]/SI"
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $inst QN]
        set previous $inst
    }

    # The RTL ties scan_out low: the tie is replaced by a buffer from the
    # last register of the chain.
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    place_near $buffer $previous

    set roots {}
    foreach inst $chain {
        set root [dict get $root_of_flop $inst]
        if {[lindex $roots end] ne $root} { lappend roots $root }
    }
    puts $report [format "chain %d  %-24s  %5d registers  first %s  last %s" \
        $k [join $roots +] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
global_connect

# Ties and buffers left driving nothing
foreach inst [$block getInsts] {
    if {![regexp {^(TIEHI|TIELO|BUF)} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0)} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

puts $report "lockup latches $lockups"
close $report
puts "Scan: $chain_count chains, $lockups lockup latches"

write_db $build/4_scan.odb
