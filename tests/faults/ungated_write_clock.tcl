# ----------------------------------------------------------------------------
# ungated_write_clock.tcl : deliberate test bug, a write clock off its gate
# ----------------------------------------------------------------------------

# Damages a copy of a routed database: the write clock pin of coefficient
# set 1 leaves its write gate's net and joins the net of the same macro's
# read clock, which no write gate drives. check_clocks must report it under
# write_gates. Wires stay as they are.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set memory [$block findInst u_coef1.u_mem.u_ram]
if {$memory eq "NULL"} { error "ungated_write_clock: no u_coef1.u_mem.u_ram" }
set write_pin [$memory findITerm wclk]
set read_pin  [$memory findITerm rclk]
if {[$write_pin getNet] eq "NULL" || [$read_pin getNet] eq "NULL"} {
    error "ungated_write_clock: a clock pin of u_coef1.u_mem.u_ram is not connected"
}
set read_net [$read_pin getNet]
$write_pin disconnect
$write_pin connect $read_net
puts "ungated_write_clock: u_coef1.u_mem.u_ram/wclk moves to [$read_net getName]"

write_db $::env(FAULT_OUT)
