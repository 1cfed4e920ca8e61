# ----------------------------------------------------------------------------
# late_write_clock.tcl : deliberate test bug, one write clock made late
# ----------------------------------------------------------------------------

# Damages a copy of a routed database: the cell that drives the write clock
# of coefficient set 1 becomes a much slower cell with the same pins, which
# check_clocks must report under write_clocks. Nets and wires stay as they are.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set memory [$block findInst u_coef1.u_mem.u_ram]
if {$memory eq "NULL"} { error "late_write_clock: no u_coef1.u_mem.u_ram" }
set net [[$memory findITerm wclk] getNet]
if {$net eq "NULL"} { error "late_write_clock: u_coef1.u_mem.u_ram/wclk is not connected" }

set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq ""} { error "late_write_clock: nothing drives [$net getName]" }

# A buffer becomes a hold delay cell, a clock gate the weakest gate in
# regular VT. Either puts the pin far beyond the 30 ps window at SS.
set old_master [[$driver getMaster] getName]
if {[string match BUF* $old_master]} {
    set slow_master HB4xp67_ASAP7_75t_R
} elseif {[string match ICG* $old_master]} {
    set slow_master ICGx1_ASAP7_75t_R
} else {
    error "late_write_clock: [$driver getName] ($old_master) is neither a buffer nor a clock gate"
}

set slow_cell [[ord::get_db] findMaster $slow_master]
set old_pins  [lsort [lmap mterm [[$driver getMaster] getMTerms] { $mterm getName }]]
set new_pins  [lsort [lmap mterm [$slow_cell getMTerms] { $mterm getName }]]
if {$old_pins ne $new_pins} {
    error "late_write_clock: $old_master and $slow_master differ in pins ($old_pins, $new_pins)"
}

puts "late_write_clock: [$driver getName] ($old_master) becomes $slow_master"
if {![$driver swapMaster $slow_cell]} {
    error "late_write_clock: [$driver getName] could not become $slow_master"
}

write_db $::env(FAULT_OUT)
