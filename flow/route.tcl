# ----------------------------------------------------------------------------
# route.tcl : detailed routing
# ----------------------------------------------------------------------------

set input $::env(BUILD_DIR)/7_grt.odb
source flow/load.tcl

set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# ============================================================================
# Clock trunk rule
# ============================================================================

# At twice the M5 width the trunks left 78 "Rect Only" markers on M5 that
# the router could not clear in 20 iterations. The trunk rule keeps double
# spacing on M5 and double width and spacing on M6.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set ndr   [$block findNonDefaultRule clock_trunk]
if {$ndr eq "NULL"} { error "route: no clock_trunk rule" }
set m5 [$tech findLayer M5]
[$ndr getLayerRule $m5] setWidth [$m5 getWidth]

# ============================================================================
# Detailed routing
# ============================================================================

# The guides come from the global route in the database. The kit's rules
# carry no antenna values, so no diode repair follows.
detailed_route -output_drc $build/route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations router violations"
check_antennas -report_file $build/route_antennas.rpt

# ============================================================================
# Checkpoint and reports
# ============================================================================

# Extraction can drop the router's patches from the database, so the
# database is written first.
write_db $build/8_route.odb

# Extracted in a session with both corners, the parasitics reach only one
# of them, so they are written out and read back for both.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
read_spef $build/8_route.spef
source flow/report_stage.tcl
report_stage route

if {$violations > 0} {
    error "route: $violations router violations remain, see $build/route_drc.rpt"
}
