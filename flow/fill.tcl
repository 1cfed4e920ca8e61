# ----------------------------------------------------------------------------
# fill.tcl : filler cells and the final database
# ----------------------------------------------------------------------------

set input $::env(BUILD_DIR)/$::env(FILL_INPUT)
source flow/load.tcl

set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# ============================================================================
# Filler
# ============================================================================

# Each gap takes a filler of its neighbours' Vt flavour, so all three are
# offered. Decap cells are left out: the grid's own drop is judged without
# them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ============================================================================
# Checkpoint and reports
# ============================================================================

# Extraction can drop the router's patches from the database, so the
# database is written first.
write_db $build/final.odb

# Extracted in a session with both corners, the parasitics reach only one
# of them, so they are written out and read back for each corner on its
# own. Read once for both, they were reduced with one corner's library data
# and put rel23's FF arrivals 4 to 11 ps early.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} { read_spef -corner $corner $build/final.spef }
source flow/report_stage.tcl
report_stage final
