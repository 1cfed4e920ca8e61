# ----------------------------------------------------------------------------
# image_maps.tcl : placement density and routing congestion maps
# ----------------------------------------------------------------------------

set map        $::env(MAPS_MAP)
set place_file $::env(MAPS_PLACE_DB)
set route_file $::env(MAPS_ROUTE_DB)
set out        $::env(MAPS_OUT)
set run        $::env(MAPS_RUN)

# ============================================================================
# Database
# ============================================================================

# A session holds one design, so the density map and the congestion map
# are drawn in two passes of this script. The congestion pass also writes
# the profile and reads the placed database beside it for the cell areas.
if {$map eq "density"} {
    set input $place_file
} else {
    set input $route_file
}
source flow/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Global routing data
# ============================================================================

# The router keeps its last GCell capacities and usages in the database it
# writes, so the globally routed database (7_grt.odb, after repair and the
# second route) is mapped as it stands. A database without them, such as
# the clock tree database, is routed here first with the layer adjustments
# and options of the first route of grt.tcl.
set grid   [$block getGCellGrid]
set stored 0
if {$grid ne "NULL" && [llength [$grid getGridX]] > 0} {
    set middle_x [expr {[llength [$grid getGridX]] / 2}]
    set middle_y [expr {[llength [$grid getGridY]] / 2}]
    set stored [expr {[$grid getCapacity [$tech findLayer M3] $middle_x $middle_y] > 0}]
}

set route_source "stored by the global route of [file tail $route_file]"
if {$map eq "congestion" && !$stored} {
    set ::clock_tree_built 1
    read_sdc constraints/flow.sdc

    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20

    global_route -congestion_iterations 30 -critical_nets_percentage 10 \
        -resistance_aware -verbose -congestion_report_file ${out}_congestion.rpt
    set route_source "global route of [file tail $route_file] in this session"
}

# ============================================================================
# Picture
# ============================================================================

# Display controls work only in the GUI, so the picture is drawn in an
# off-screen GUI session that returns to this script. Standard cells and
# wires are hidden so that the map shows through. The macros with their
# pins and obstructions and the block pins stay.
proc draw_map {map file} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    if {$map eq "density"} {
        gui::set_heatmap Placement GridX 5
        gui::set_heatmap Placement GridY 5
        gui::set_heatmap Placement ShowLegend 1
        gui::set_display_controls "Heat Maps/Placement Density" visible true
    } else {
        gui::set_heatmap Routing ShowLegend 1
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    }
    save_image -resolution 0.1 $file
}

gui::show "draw_map $map ${out}_$map.png" false

if {$map eq "density"} {
    exit
}

# ============================================================================
# Profile bins
# ============================================================================

set core      [$block getCoreArea]
set core_xmin [$core xMin]
set core_ymin [$core yMin]
set core_xmax [$core xMax]
set core_ymax [$core yMax]
set bin       [expr {10 * $dbu}]
set columns   [expr {int(ceil(double($core_xmax - $core_xmin) / $bin))}]
set rows      [expr {int(ceil(double($core_ymax - $core_ymin) / $bin))}]

proc overlap {low high bin_low bin_high} {
    expr {max(0, min($high, $bin_high) - max($low, $bin_low))}
}

# ============================================================================
# Standard-cell density
# ============================================================================

# Cells and rows come from the placed database. The floorplan cuts the rows
# at the macro halos, so the row area is the free area. Macro overlap is
# still taken off in case a row runs under a macro. The soft channel
# blockages keep their rows and count as free.
set place_db [odb::dbDatabase_create]
odb::read_db $place_db $place_file
set place_block [[$place_db getChip] getBlock]
set place_core  [$place_block getCoreArea]
if {[$place_core xMin] != $core_xmin || [$place_core yMin] != $core_ymin ||
    [$place_core xMax] != $core_xmax || [$place_core yMax] != $core_ymax} {
    error "core of [file tail $place_file] differs from [file tail $route_file]"
}
set macros {}
foreach inst [$place_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [[$inst getMaster] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

for {set i 0} {$i < $columns} {incr i} {
    set column_cells($i) 0.0
    set column_rows($i)  0.0
}
for {set j 0} {$j < $rows} {incr j} {
    set row_cells($j) 0.0
    set row_rows($j)  0.0
}

# Column and row bins of one box, with its area in each
proc spread {x0 y0 x1 y1 weight column_var row_var} {
    upvar $column_var by_column $row_var by_row
    upvar core_xmin core_xmin core_ymin core_ymin bin bin columns columns rows rows
    set first [expr {max(0, ($x0 - $core_xmin) / $bin)}]
    set last  [expr {min($columns - 1, ($x1 - 1 - $core_xmin) / $bin)}]
    for {set i $first} {$i <= $last} {incr i} {
        set low [expr {$core_xmin + $i * $bin}]
        set by_column($i) [expr {$by_column($i) + $weight * ($y1 - $y0) * [overlap $x0 $x1 $low [expr {$low + $bin}]]}]
    }
    set first [expr {max(0, ($y0 - $core_ymin) / $bin)}]
    set last  [expr {min($rows - 1, ($y1 - 1 - $core_ymin) / $bin)}]
    for {set j $first} {$j <= $last} {incr j} {
        set low [expr {$core_ymin + $j * $bin}]
        set by_row($j) [expr {$by_row($j) + $weight * ($x1 - $x0) * [overlap $y0 $y1 $low [expr {$low + $bin}]]}]
    }
}

set cell_area 0.0
foreach inst [$place_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    spread [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1 column_cells row_cells
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}

set row_area 0.0
foreach site_row [$place_block getRows] {
    set box [$site_row getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    spread $x0 $y0 $x1 $y1 1 column_rows row_rows
    set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
        lassign $macro name master mx0 my0 mx1 my1
        set ox0 [expr {max($x0, $mx0)}]
        set oy0 [expr {max($y0, $my0)}]
        set ox1 [expr {min($x1, $mx1)}]
        set oy1 [expr {min($y1, $my1)}]
        if {$ox0 < $ox1 && $oy0 < $oy1} {
            spread $ox0 $oy0 $ox1 $oy1 -1 column_rows row_rows
            set row_area [expr {$row_area - double($ox1 - $ox0) * ($oy1 - $oy0)}]
        }
    }
}

# ============================================================================
# Routing usage over capacity
# ============================================================================

# Usage as stored counts the tracks the router withheld (layer adjustments,
# rails, straps and macro obstructions) as used, the same figure as the
# routing congestion heat map. A GCell is binned by its centre, and GCells
# whose centre lies on a macro are left out of the mean and maximum.
set grid     [$block getGCellGrid]
set grid_x   [$grid getGridX]
set grid_y   [$grid getGridY]
set die      [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

set horizontal {}
set vertical   {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal $layer
    } else {
        lappend vertical $layer
    }
}

foreach kind {column row} count [list $columns $rows] {
    for {set k 0} {$k < $count} {incr k} {
        foreach direction {h v} {
            set ${kind}_sum_${direction}($k) 0.0
            set ${kind}_max_${direction}($k) 0.0
        }
        set ${kind}_gcells($k) 0
    }
}

set overflow  0
set floor_h   1e9
set floor_v   1e9
for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
    set center_x [expr {([lindex $grid_x $x] + [lindex $grid_x $x+1]) / 2}]
    if {$center_x < $core_xmin || $center_x >= $core_xmax} {
        continue
    }
    set column [expr {($center_x - $core_xmin) / $bin}]
    for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
        set center_y [expr {([lindex $grid_y $y] + [lindex $grid_y $y+1]) / 2}]
        if {$center_y < $core_ymin || $center_y >= $core_ymax} {
            continue
        }
        set on_macro 0
        foreach macro $macros {
            lassign $macro name master mx0 my0 mx1 my1
            if {$center_x >= $mx0 && $center_x < $mx1 && $center_y >= $my0 && $center_y < $my1} {
                set on_macro 1
                break
            }
        }
        foreach direction {h v} layers [list $horizontal $vertical] {
            set usage 0.0
            set capacity 0.0
            foreach layer $layers {
                set layer_usage    [$grid getUsage $layer $x $y]
                set layer_capacity [$grid getCapacity $layer $x $y]
                if {$layer_usage > $layer_capacity} {
                    incr overflow
                }
                set usage    [expr {$usage + $layer_usage}]
                set capacity [expr {$capacity + $layer_capacity}]
            }
            set ratio_$direction [expr {$capacity > 0 ? $usage / $capacity : 1.0}]
        }
        if {$on_macro} {
            continue
        }
        set floor_h [expr {min($floor_h, $ratio_h)}]
        set floor_v [expr {min($floor_v, $ratio_v)}]
        set row [expr {($center_y - $core_ymin) / $bin}]
        foreach kind {column row} k [list $column $row] {
            incr ${kind}_gcells($k)
            foreach direction {h v} {
                set ratio [set ratio_$direction]
                set ${kind}_sum_${direction}($k) [expr {[set ${kind}_sum_${direction}($k)] + $ratio}]
                set ${kind}_max_${direction}($k) [expr {max([set ${kind}_max_${direction}($k)], $ratio)}]
            }
        }
    }
}

# ============================================================================
# Profile report
# ============================================================================

proc um {value} {
    upvar dbu dbu
    format %.3f [expr {double($value) / $dbu}]
}

set report [open ${out}_profile.rpt w]
puts $report "Placement and routing profile of run $run"
puts $report "Placed database  $place_file"
puts $report "Routed database  $route_file"
puts $report "Routing data     $route_source"
puts $report ""
puts $report [format "Core   %s %s to %s %s um (%s x %s um)" \
    [um $core_xmin] [um $core_ymin] [um $core_xmax] [um $core_ymax] \
    [um [expr {$core_xmax - $core_xmin}]] [um [expr {$core_ymax - $core_ymin}]]]
puts $report ""
puts $report [format "%-40s %-18s %9s %9s %9s %9s" Macro Master x0 y0 x1 y1]
foreach macro $macros {
    lassign $macro name master mx0 my0 mx1 my1
    puts $report [format "%-40s %-18s %9s %9s %9s %9s" $name $master [um $mx0] [um $my0] [um $mx1] [um $my1]]
}
puts $report ""
puts $report [format "Standard cells %.1f um2 on %.1f um2 of free rows (%.1f%%)" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
puts $report [format "GCell layer overflows %d, lowest usage of an open GCell %.1f%% H %.1f%% V" \
    $overflow [expr {100 * $floor_h}] [expr {100 * $floor_v}]]
puts $report ""
puts $report "Density is standard-cell area over free row area. Usage is over capacity"
puts $report "in percent, horizontal (M2 M4 M6) and vertical (M3 M5 M7), mean and"
puts $report "maximum over the GCells of the bin that are clear of macros."

foreach kind {column row} count [list $columns $rows] low_edge [list $core_xmin $core_ymin] \
        high_edge [list $core_xmax $core_ymax] title {"Columns, west to east" "Rows, south to north"} {
    puts $report ""
    puts $report $title
    puts $report [format "%9s %9s %9s %8s %7s %7s %7s %7s %6s" \
        from to "rows um2" density "H mean" "H max" "V mean" "V max" GCells]
    for {set k 0} {$k < $count} {incr k} {
        set from [expr {$low_edge + $k * $bin}]
        set to   [expr {min($high_edge, $from + $bin)}]
        set free [set ${kind}_rows($k)]
        set cells [set ${kind}_cells($k)]
        set density [format %7s -]
        if {$free > 0} {
            set density [format %7.1f%% [expr {100 * $cells / $free}]]
        }
        set gcells [set ${kind}_gcells($k)]
        if {$gcells > 0} {
            set usage [format "%6.1f%% %6.1f%% %6.1f%% %6.1f%%" \
                [expr {100 * [set ${kind}_sum_h($k)] / $gcells}] [expr {100 * [set ${kind}_max_h($k)]}] \
                [expr {100 * [set ${kind}_sum_v($k)] / $gcells}] [expr {100 * [set ${kind}_max_v($k)]}]]
        } else {
            set usage [format "%7s %7s %7s %7s" - - - -]
        }
        puts $report [format "%9s %9s %9.1f %8s %s %6d" [um $from] [um $to] \
            [expr {$free / $dbu / $dbu}] $density $usage $gcells]
    }
}
close $report
puts "Profile written to ${out}_profile.rpt"
