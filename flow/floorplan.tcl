# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and taps
# ----------------------------------------------------------------------------

set input $::env(BUILD_DIR)/1_synth.v
source flow/load.tcl
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# ============================================================================
# Outline
# ============================================================================

# Revision 2.0 synthesizes to 7,909.9 um2 of cells beside 2,442.9 um2 of
# macros. At 53% and 2.5:1 that asks for about 221.0 x 88.4 um, rounded to
# the site (0.054 um) and the row (0.27 um) only: 4,093 sites by 327 rows.
# The straps keep their own pitch and offsets and end where the core ends.
set site_width  0.054
set row_height  0.27
set core_sites  4093
set core_rows   327
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin      2.16
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$utilization * 100}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# ============================================================================
# Macros
# ============================================================================

# Every macro has its signal pins on the west edge, so R0 faces them west and
# a channel on that side carries the wiring to their logic.
set halo 2.0

# A row of macros from west to east, each with its channel on its pin side:
# west of an R0 macro, east of an MY one. Positions count from the core's
# west edge.
proc place_row {names x y_of orientations channels} {
    set x [expr {$::core_left + $x}]
    foreach name $names orientation $orientations channel $channels {
        set master [[[ord::get_db_block] findInst $name] getMaster]
        set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        if {$orientation eq "R0"} {
            set x [expr {$x + $channel}]
        }
        place_macro -macro_name $name -location [list $x [{*}$y_of $height]] -orientation $orientation
        set ::channel_of($name) $channel
        set x [expr {$x + $width}]
        if {$orientation eq "MY"} {
            set x [expr {$x + $channel}]
        }
    }
    return $x
}

proc north_edge {height} { return [expr {$::core_top - $height - 0.1}] }
proc south_edge {height} { return $::core_bottom }

# Coefficient sets, phase 0 to 3 from the west, along the north edge above
# the FIRs, where release 2.0 had them. Phase 0's logic lies east of it, so
# it is mirrored to face east. On the shorter core, set 3's place of release
# 2.0 left more of its nets' logic east of it than west (96 against 110 on
# the first placement of this outline, 121 against 86 on rel23's), because
# the write-back logic lies east of it by the snapshots. Set 3 therefore
# stands 6 um further east, with an 18 um channel.
place_row [instances_of fakeregfile_64x64] 15.827 north_edge {MY R0 R0 R0} {12 12 12 18}

# Snapshots along the south edge, east of the FIRs. Release 2.0's core was
# 5.08 um wider. Its placement and routing maps showed the least demand
# around snapshots 1 to 3 (x 142 to 182 um: 37 to 53% cell density against
# 56% overall, and the lowest vertical routing use), so the width comes out
# of the channels west of them, from 12 to 10.31 um, and all east of them
# moves west with them.
place_row [instances_of fakeram7_256x32] 101.744 south_edge {R0 R0 R0 R0} {12 10.308 10.308 10.308}

# Phase table at the north edge, east of the trigger and over snapshot 2,
# which it follows west.
place_row [instances_of fakeregfile_32x46] 141.319 north_edge {R0} {12}

# Halos keep cells off the macro edges. The channel on the pin side is a
# soft blockage: global placement leaves it to the wiring, and legalization
# may still put cells there.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set channel $channel_of([$inst getName])
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    create_blockage -region [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list [expr {$ux + $halo}] $ly [expr {$ux + $channel}] $uy] -soft
    } else {
        create_blockage -region [list [expr {$lx - $channel}] $ly [expr {$lx - $halo}] $uy] -soft
    }
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Pins
# ============================================================================

# Each interface on its own edge. Positions along an edge are fractions of
# the core width, following the regions of the units behind the pins.
proc edge_span {side from to} {
    set lo [expr {$::core_left + $from * $::core_width}]
    set hi [expr {$::core_left + $to * $::core_width}]
    return [format "%s:%.3f-%.3f" $side $lo $hi]
}

# west: sample stream in
set_io_pin_constraint -region left:* \
    -pin_names [get_ports {phy_sample[*] phy_overrange[*] phy_valid}]

# east: corrected samples out
set_io_pin_constraint -region right:* \
    -pin_names [get_ports {acq_sample[*] acq_valid}]

# north: clock roots and resets in the middle, trigger record by the trigger
set_io_pin_constraint -region [edge_span top 0.44 0.50] \
    -pin_names [get_ports {smp_clk tb_clk smp_rst_n tb_rst_n}]
set_io_pin_constraint -region [edge_span top 0.52 0.62] \
    -pin_names [get_ports trig_*]

# south: scan ends and test controls, then the ring by the ring node
set_io_pin_constraint -region [edge_span bottom 0.08 0.28] \
    -pin_names [get_ports {scan_in[*] scan_out[*] scan_en scan_clk test_mode}]
set_io_pin_constraint -region [edge_span bottom 0.30 0.42] \
    -pin_names [get_ports {ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame ring_clk ring_rst_n}]

place_pins -hor_layers M4 -ver_layers M5

# ============================================================================
# Checkpoint
# ============================================================================

report_design_area
write_db $build/2_floorplan.odb
