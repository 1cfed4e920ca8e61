# ----------------------------------------------------------------------------
# slow_clock_leaf.tcl : deliberate test bug, one smp_clk leaf slowed
# ----------------------------------------------------------------------------

# Damages a copy of a database with a built tree: the smp_clk leaf buffer
# with the most registers becomes a hold delay cell, which check_clocks must
# report under skew. Nets and wires stay as they are.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set queue   [list [[$block findBTerm smp_clk] getNet]]
set visited [dict create]
set leaf    ""
set most    0
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|AO22|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        } elseif {[string match SDFH* $master]} {
            incr registers
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $registers > $most} {
        set leaf $driver
        set most $registers
    }
}
if {$leaf eq ""} {
    error "slow_clock_leaf: no smp_clk leaf buffer found, the tree is not built"
}

puts "slow_clock_leaf: [$leaf getName] ([[$leaf getMaster] getName], $most registers) becomes HB4xp67_ASAP7_75t_R"
$leaf swapMaster $delay_cell

write_db $::env(FAULT_OUT)
