# ----------------------------------------------------------------------------
# split_run.tcl : deliberate test bug, a tb_clk run split in two
# ----------------------------------------------------------------------------

# Damages a copy of a scan database: the second register of the tb_clk run is
# moved behind the first smp_clk register after the run, between two lockup
# latches of its own. Lengths and latches stay correct, so check_targets must
# report the chain under chain_crossings alone.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    error "split_run: no scan input on [$net getName]"
}

proc add_latch {name clock from to} {
    set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
    [$latch findITerm CLK] connect [[$clock findITerm CLK] getNet]
    [$latch findITerm D] connect [[$from findITerm QN] getNet]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_q]
    [$latch findITerm Q] connect $net
    set input [$to findITerm SI]
    $input disconnect
    $input connect $net
    $latch setLocation {*}[$to getLocation]
    $latch setPlacementStatus PLACED
}

# Run entry and exit
set entry [$block findInst scan_lockup_smp_to_tb]
set exit  [$block findInst scan_lockup_tb_to_smp]
if {$entry eq "NULL" || $exit eq "NULL"} {
    error "split_run: no tb_clk run in $::env(FAULT_IN)"
}
set first  [next_flop [[$entry findITerm Q] getNet]]
set moved  [next_flop [[$first findITerm QN] getNet]]
set third  [next_flop [[$moved findITerm QN] getNet]]
set host   [next_flop [[$exit findITerm Q] getNet]]
set after  [next_flop [[$host findITerm QN] getNet]]

# Close the run over the gap, then put the register in behind the host.
set input [$third findITerm SI]
$input disconnect
$input connect [[$first findITerm QN] getNet]
add_latch scan_lockup_fault_in  $host  $host  $moved
add_latch scan_lockup_fault_out $moved $moved $after
puts "split_run: [$moved getName] moved behind [$host getName]"

write_db $::env(FAULT_OUT)
