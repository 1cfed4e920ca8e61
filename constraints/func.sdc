# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints
# ----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty files: ps and fF.

# ============================================================================
# Clocks
# ============================================================================

# smp_clk and tb_clk share their rising edge at 0, so every path between them
# is timed as synchronous in both directions.
create_clock -name smp_clk  -period 800   [get_ports smp_clk]
create_clock -name tb_clk   -period 3200  [get_ports tb_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25  [get_clocks smp_clk]
set_clock_uncertainty -setup 100 [get_clocks tb_clk]
set_clock_uncertainty -setup 25  [get_clocks ring_clk]
set_clock_uncertainty -setup 25  [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the clock muxes pass the functional roots and scan shift
# is off. The flow constraints leave both free, so that placement and repair
# see the shift paths as well.
if {![info exists ::flow_both_modes]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# smp_clk: sample stream, west in and east out
set smp_outside [at_mean_arrival smp_clk]
set phy_inputs  [get_ports {phy_sample[*] phy_overrange[*] phy_valid}]
set acq_outputs [get_ports {acq_sample[*] acq_valid}]

set_input_delay  {*}$smp_outside -max 360 $phy_inputs
set_input_delay  {*}$smp_outside -min 40  $phy_inputs
set_output_delay {*}$smp_outside -max 320 $acq_outputs
set_output_delay {*}$smp_outside -min 0   $acq_outputs

# tb_clk: trigger record, north
set tb_outside   [at_mean_arrival tb_clk]
set trig_outputs [get_ports trig_*]

set_output_delay {*}$tb_outside -max 1600 $trig_outputs
set_output_delay {*}$tb_outside -min 0    $trig_outputs

# ring_clk: register ring, south
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]

set_input_delay  {*}$ring_outside -max 8000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 8000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# scan_clk: chain ends and enable, south
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$scan_outside -max 4000 $scan_inputs
set_input_delay  {*}$scan_outside -min 0    $scan_inputs
set_output_delay {*}$scan_outside -max 4000 $scan_outputs
set_output_delay {*}$scan_outside -min 0    $scan_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset is asserted asynchronously into the first stage of a reset chain
# and released through it, so the port is bounded at one period of the
# fastest clock that it reaches and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports tb_rst_n]
set_false_path -hold -from [get_ports tb_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# ring_clk crossings
# ============================================================================

# ring_clk is asynchronous to smp_clk. Words cross as held data qualified by
# a synchronized toggle, so data and toggles are bounded at one smp_clk period
# and have no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks smp_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks ring_clk]

# ============================================================================
# Scan chain ends
# ============================================================================

# With scan_en at 0 no register captures scan_in, and scan_out only follows
# the last register of its chain. Both keep a bound of one scan_clk period
# towards the functional clocks and have no hold check. These exceptions are
# written on ports and would hide the shift paths from repair, so the flow
# constraints leave them out.
if {![info exists ::flow_both_modes]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# ============================================================================
# Lockup latches
# ============================================================================

# A lockup latch on one functional tree feeds the scan input of a register
# on another. The scan input arcs of the kit's scan flops have no condition
# on SE, so these latches make paths between smp_clk, tb_clk and ring_clk in
# functional mode, where scan_en is 0 and the scan input is never captured.
# They keep the bound of the other crossings, one smp_clk period, and have
# no hold check. A latch opens half a scan_clk period after the edge that
# captures its output, so shift mode needs no hold check there either. The
# latch's D to Q arc is disabled here, because under the bound the timer
# counts the time that the latch borrows into the path (-672 ps on the
# routed closure-1 block), while the path into D is timed to the latch.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_disable_timing -from D -to Q [get_cells scan_lockup_*]
    set_max_delay 800 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
