# ====================================================================
# flow.tcl   Shared set-up and checkpoints of the layout stages
# ====================================================================

set design      $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

# --------------------------------------------------------------------
# Libraries: setup at SS, hold at FF
# --------------------------------------------------------------------

proc read_libraries {} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES_SS) { read_liberty -corner slow $lib }
    foreach lib $::env(LIB_FILES_FF) { read_liberty -corner fast $lib }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) { read_lef $lef }
}

# --------------------------------------------------------------------
# Constraints, wire values and layers
# --------------------------------------------------------------------

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)

    # The kit's clock wire value is an average over M2 to M7, while the
    # tree is built on M4 to M6 (M5 is 19 ohm/um against 51).
    set_wire_rc -clock -layer M5
    set_dont_use $::env(DONT_USE_CELLS)
}

# Needs the tracks of the floorplan
proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# A stage that starts from the checkpoint of the one before.  Behind the
# clock tree the port budgets count from the tree's mean arrival.
proc open_stage {previous {tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_libraries
    read_db $::results_dir/$previous.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    write_db  $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# --------------------------------------------------------------------
# Hold repair
# --------------------------------------------------------------------

# The tile's cells and cap; the top sets its own in config.tcl
if {[info exists ::env(HOLD_CELLS)]} {
    set hold_cells          $::env(HOLD_CELLS)
    set hold_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
}

# The platform bars the HB delay cells with the weakest drives.  Hold
# repair alone gets them back, since each gives two to three times the
# delay of a BUFx2 for its area.  HOLD_TOOL_ARGS holds the router's own
# options, which keep it from padding ends that already meet the margin.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells [lmap cell $::hold_cells { string cat */ $cell }]]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent \
        {*}$::env(HOLD_TOOL_ARGS)
    set_dont_use $delay_cells
}

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

proc cell_counts {} {
    set counts [dict create total 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 area 0.0]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr counts taps
            continue
        }
        dict incr counts total
        dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match DFF* $name]}                          { dict incr counts flops }
        if {[string match SDF* $name]}                          { dict incr counts flops; dict incr counts scan_flops }
        if {[string match ICG* $name]}                          { dict incr counts clock_gates }
        if {[regexp {^(BUF|HB|INV)} $name]}                      { dict incr counts buffers }
    }
    return $counts
}

proc core_area_um2 {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

# One line of figures for the run table, and the usual reports
proc report_stage {name} {
    set file $::reports_dir/$name.rpt
    set counts [cell_counts]
    set lines {}
    lappend lines "stage          $name"
    foreach corner {slow fast} {
        lappend lines [format "wns_setup_%s  %.1f ps" $corner [sta::worst_slack -max -corner $corner]]
        lappend lines [format "wns_hold_%s   %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
    }
    lappend lines [format "tns_setup      %.1f ps" [sta::total_negative_slack -max]]
    lappend lines [format "tns_hold       %.1f ps" [sta::total_negative_slack -min]]
    dict for {key value} $counts { lappend lines [format "%-14s %s" $key $value] }
    lappend lines [format "core_area_um2  %.1f" [core_area_um2]]
    lappend lines [format "utilization    %.1f %%" [expr {100.0 * [dict get $counts area] / [core_area_um2]}]]
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $::reports_dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $::reports_dir/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports_dir/$name.drv.rpt
    report_design_area > $::reports_dir/$name.area.rpt
}
