# ----------------------------------------------------------------------------
# flow.sdc : implementation constraints covering both modes
# ----------------------------------------------------------------------------

# Placement and repair see both modes at once. func.sdc leaves test_mode and
# scan_en free and drops its port exceptions on the scan chain ends when
# this flag is set, so the shift paths on scan_clk get setup and hold repair.
set ::flow_both_modes 1
source constraints/func.sdc

# scan_clk meets the functional clocks only in the clock muxes.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {smp_clk tb_clk ring_clk}]

# ============================================================================
# scan_clk: shift-mode port budgets
# ============================================================================

# The budgets of shift.sdc, added to the functional ones. The scan ports
# carry the same scan_clk budgets in both modes and are set in func.sdc.
set scan_outside  [at_mean_arrival scan_clk]
set shift_inputs  [get_ports {phy_* ring_in_*}]
set shift_outputs [get_ports {acq_* trig_* ring_out_*}]

set_input_delay  {*}$scan_outside -max 4000 -add_delay $shift_inputs
set_input_delay  {*}$scan_outside -min 0    -add_delay $shift_inputs
set_output_delay {*}$scan_outside -max 4000 -add_delay $shift_outputs
set_output_delay {*}$scan_outside -min 0    -add_delay $shift_outputs
