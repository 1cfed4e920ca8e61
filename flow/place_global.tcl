# ----------------------------------------------------------------------------
# place_global.tcl : ports and timing-driven global placement
# ----------------------------------------------------------------------------

set input $::env(BUILD_DIR)/4_scan.odb
source flow/load.tcl
read_sdc constraints/flow.sdc

set density 0.62

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches gets its own buffer next to the pin.
buffer_ports -inputs -outputs

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $density

# The scan order runs next in a session of its own, because it takes out
# buffers that the placer's repair inserted, and the resizer of this session
# would keep them.
write_db $build/5_1_global.odb
