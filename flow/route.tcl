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
# the router could not clear in 20 iterations. On M6, a wire twice the
# minimum width breaks the kit's rule that an M6 width across the track may
# not be an even multiple of the minimum (M6.W.3): rel21's sign-off found it
# on a trunk of the gradient unit's gated clock at (75.34, 37.07) um. The
# trunk rule therefore keeps double spacing on M5 and M6 at the minimum
# width.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set ndr   [$block findNonDefaultRule clock_trunk]
if {$ndr eq "NULL"} { error "route: no clock_trunk rule" }
foreach name {M5 M6} {
    set layer [$tech findLayer $name]
    set rule  [$ndr getLayerRule $layer]
    if {$rule eq "NULL"} { error "route: clock_trunk has no rule on $name" }
    $rule setWidth [$layer getWidth]
}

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
# of them, so they are written out and read back for each corner on its
# own. Read once for both, they were reduced with one corner's library data
# and put rel23's FF arrivals 4 to 11 ps early.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
foreach corner {ss ff} { read_spef -corner $corner $build/8_route.spef }
source flow/report_stage.tcl
report_stage route

if {$violations > 0} {
    error "route: $violations router violations remain, see $build/route_drc.rpt"
}
