# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set views    $build/views

set_thread_count $::env(NUM_THREADS)
file mkdir $views

if {$corner ni {ss ff}} { error "views: VIEW_CORNER must be ss or ff, not '$corner'" }
if {$mode ni {func shift}} { error "views: VIEW_MODE must be func or shift, not '$mode'" }

# ============================================================================
# Corner
# ============================================================================

# Each session loads one corner. With both loaded, write_timing_model gives
# the fast view the slow corner's clock-to-output, which hides hold misses at
# the top.
set vt_tags    {L R SL}
set macros     {fakeregfile_64x64 fakeram7_256x32 fakeregfile_32x46}
set kit_corner [string toupper $corner]

define_corners $corner
foreach tag $vt_tags {
    foreach file [list SEQ_${tag}VT_${kit_corner}_nldm_220123.lib \
                       AO_${tag}VT_${kit_corner}_nldm_211120.lib.gz \
                       INVBUF_${tag}VT_${kit_corner}_nldm_220122.lib.gz \
                       OA_${tag}VT_${kit_corner}_nldm_211120.lib.gz \
                       SIMPLE_${tag}VT_${kit_corner}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

read_db $build/final.odb

set block [ord::get_db_block]

# ============================================================================
# Abstract and netlists
# ============================================================================

# These come from the database alone and are written once, in the slow
# functional session.
if {$corner eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    set lef [open $views/$design.lef]
    set text [read $lef]
    close $lef
    set pins [regexp -all -line {^\s*PIN\s} $text]
    set ports [llength [$block getBTerms]]
    if {![regexp -line "^MACRO $design\\s*$" $text] || $pins != $ports} {
        error "views: $design.lef holds $pins pins for $ports ports"
    }

    # Taps, fillers and decaps have no function
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$design.v

    # The supply-aware netlist keeps every cell, as the GDS does.
    write_verilog -include_pwr_gnd $views/${design}_pg.v
}

# ============================================================================
# Parasitics
# ============================================================================

# The kit's rules file holds one RC corner, which serves both.
set spef $views/${design}_$corner.spef

# A net with a driver alone has no wire and stays out of the SPEF.
set unrouted 0
set dangling 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] >= 2} {
        if {[$net getWire] eq "NULL"} { incr unrouted }
    } elseif {[llength $iterms] && [[lindex $iterms 0] isOutputSignal]} {
        incr dangling
    } elseif {[llength $bterms] && [[lindex $bterms 0] getIoType] eq "INPUT"} {
        incr dangling
    }
}

# Output pins with no net at all, such as the tree builder's dummy loads
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { incr dangling }
    }
}

if {$mode eq "func"} {
    if {$unrouted} {
        error "views: $unrouted nets have no detailed route, so nothing can be extracted"
    }

    # write_spef reports a failed extraction as information only and leaves
    # the file of an earlier run in place.
    file delete $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    if {![file exists $spef]} { error "views: extraction wrote no $spef" }
}

read_spef $spef

set annotation $build/views_annotation_${mode}_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set report [open $annotation]
set text [read $report]
close $report
if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "views: no driver count in $annotation"
}
if {$missing > $dangling || $partial} {
    error "views: $missing drivers without parasitics ($dangling of them on nets with no load)\
        and $partial with part of them in $spef"
}

# ============================================================================
# Constraints
# ============================================================================

# write_timing_model counts an input's driving cell into every arc from it,
# the clock ports' included. The views' constraints leave set_driving_cell
# out, and the top's own cells drive the ports.
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set stripped $build/views_${mode}_$corner.sdc
set output [open $stripped w]
puts $output $text
close $output

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $stripped

set sdc $views/${design}_$mode.sdc
if {$corner eq "ss"} {
    write_sdc -no_timestamp $sdc
    set written [open $sdc]
    set text [read $written]
    close $written
    if {[regexp {set_driving_cell} $text]} { error "views: $sdc still drives its ports" }
}

# ============================================================================
# Timing model
# ============================================================================

set liberty $views/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $liberty

set model [open $liberty]
set text [read $model]
close $model
set pins {}
foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
    lappend pins $name
}
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
if {[lsort $pins] ne [lsort $ports]} {
    error "views: the pins of $liberty differ from the block's [llength $ports] ports"
}

puts "views: $mode $corner written to $views"
