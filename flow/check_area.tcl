# ----------------------------------------------------------------------------
# check_area.tcl : hold buffers, SLVT share and utilization
# ----------------------------------------------------------------------------

set input $::env(CHECK_DB)
if {![file readable $input]} {
    puts [format "FAIL  %-16s cannot read %s" database $input]
    exit 1
}
source flow/load.tcl
file mkdir $build

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Targets
# ============================================================================

set hold_limit 8.0
set slvt_limit 35.0
set halo       2.0

set misses 0
set summary {}
proc verdict {ok item detail} {
    global misses summary
    set line [format "%s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr misses }
    puts $line
    lappend summary $line
}

# ============================================================================
# Cells
# ============================================================================

# Standard cells are every row cell but taps, fillers and decaps. repair_timing
# -hold names each buffer that it inserts hold<N>, and resizing keeps the
# name, so a hold buffer is a buffer of that name.
set cell_area  0.0
set cell_count 0
set hold_area  0.0
set hold_count 0
set slvt_count 0
set macro_area 0.0
set macros     {}
set physical   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]] ||
        [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt_count }
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_count == 0} {
    puts [format "FAIL  %-16s no standard cells in %s" cells $input]
    exit 1
}

# ============================================================================
# Hold buffers
# ============================================================================

set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$hold_share <= $hold_limit}] hold_buffers \
    [format "%.2f%% of standard-cell area, %d buffers %.1f um2 of %.1f um2 (limit %.0f%%)" \
        $hold_share $hold_count $hold_area $cell_area $hold_limit]

# ============================================================================
# SLVT
# ============================================================================

set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
verdict [expr {$slvt_share <= $slvt_limit}] slvt_share \
    [format "%.2f%% of instances, %d of %d standard cells (limit %.0f%%)" \
        $slvt_share $slvt_count $cell_count $slvt_limit]

# ============================================================================
# Utilization
# ============================================================================

# Standard cells and macros over the core, as the floorplan sizes it. 53% is
# a floorplan target only, so the final figure has no limit here. The cells'
# share of the area free of macros and halos is reported beside it.
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    puts [format "FAIL  %-16s no core area in %s" utilization $input]
    exit 1
}
set blocked 0.0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {max(double([$box xMin]) / $dbu - $halo, double([$core xMin]) / $dbu)}]
    set y0 [expr {max(double([$box yMin]) / $dbu - $halo, double([$core yMin]) / $dbu)}]
    set x1 [expr {min(double([$box xMax]) / $dbu + $halo, double([$core xMax]) / $dbu)}]
    set y1 [expr {min(double([$box yMax]) / $dbu + $halo, double([$core yMax]) / $dbu)}]
    set blocked [expr {$blocked + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_share  [expr {100.0 * $cell_area / ($core_area - $blocked)}]
set line [format "INFO  %-16s %.1f%% of the core, cells and macros (no limit), cells alone %.1f%% of the %.1f um2 free of macros and halos" \
    utilization $utilization $free_share [expr {$core_area - $blocked}]]
puts $line
lappend summary $line

# ============================================================================
# Report
# ============================================================================

set report [open $build/check_area.rpt w]
puts $report "Cell area of $input"
puts $report ""
foreach line $summary { puts $report $line }
puts $report ""
puts $report [format "%-34s %12s %10s" Group um2 instances]
puts $report [format "%-34s %12.1f %10d" "standard cells" $cell_area $cell_count]
puts $report [format "%-34s %12.1f %10d" "hold buffers (hold<N>)" $hold_area $hold_count]
puts $report [format "%-34s %12s %10d" "SLVT cells (_ASAP7_75t_SL)" "" $slvt_count]
puts $report [format "%-34s %12.1f %10d" macros $macro_area [llength $macros]]
puts $report [format "%-34s %12s %10d" "taps, fillers, decaps (not counted)" "" $physical]
puts $report [format "%-34s %12.1f" core $core_area]
puts $report [format "%-34s %12.1f" "macros with halos" $blocked]
close $report

# ============================================================================
# Verdict
# ============================================================================

if {$misses > 0} {
    puts "check_area: $misses misses"
    exit 1
}
puts "check_area: all targets met"
exit 0
