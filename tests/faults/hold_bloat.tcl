# ----------------------------------------------------------------------------
# hold_bloat.tcl : deliberate test bug, hold buffers over their share
# ----------------------------------------------------------------------------

# Damages a copy of a placed database: hold buffers, then other data
# buffers renamed as hold buffers, become BUFx24 until they hold 10% of the
# standard-cell area, which check_area must report under hold_buffers.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set big   [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set dbu   [$block getDbUnitsPerMicron]

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set cell_area 0.0
set hold      {}
set others    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {![string match BUF* [$master getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold $inst
    } else {
        lappend others $inst
    }
}

set target [expr {0.10 * $cell_area}]
set grown  0.0
set index  900000
foreach inst [concat [lsort $hold] [lsort $others]] {
    if {$grown >= $target} break
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        while {[$block findInst hold$index] ne "NULL"} { incr index }
        $inst rename hold$index
    }
    set cell_area [expr {$cell_area - [area [$inst getMaster]] + [area $big]}]
    $inst swapMaster $big
    set grown  [expr {$grown + [area $big]}]
    set target [expr {0.10 * $cell_area}]
}
if {$grown < $target} {
    error "hold_bloat: only [format %.1f $grown] um2 of buffers, [format %.1f $target] needed"
}
puts [format "hold_bloat: %.1f um2 of hold-named BUFx24 in %.1f um2 of cells" $grown $cell_area]

write_db $::env(FAULT_OUT)
