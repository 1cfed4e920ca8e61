# ----------------------------------------------------------------------------
# final.tcl : DEF and netlist of the routed database
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)

read_db $build/final.odb

# ============================================================================
# Layout
# ============================================================================

write_def $build/final.def

# ============================================================================
# Netlist
# ============================================================================

# Taps, fillers and decaps have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $build/final.v
