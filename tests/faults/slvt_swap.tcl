# ----------------------------------------------------------------------------
# slvt_swap.tcl : deliberate test bug, cells swapped to SLVT
# ----------------------------------------------------------------------------

# Damages a copy of a placed database: cells take their SLVT twin, in name
# order, until 40% of the standard cells are SLVT, which check_area must
# report under slvt_share. The twins have the same footprint.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set cells {}
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells [list [$inst getName] $inst]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set wanted  [expr {int(ceil(0.40 * [llength $cells]))}]
set swapped 0
foreach entry [lsort -index 0 $cells] {
    set inst [lindex $entry 1]
    if {$slvt >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
    incr swapped
}
if {$slvt < $wanted} {
    error "slvt_swap: only $slvt of [llength $cells] cells can be SLVT"
}
puts "slvt_swap: $swapped cells swapped, $slvt of [llength $cells] now SLVT"

write_db $::env(FAULT_OUT)
