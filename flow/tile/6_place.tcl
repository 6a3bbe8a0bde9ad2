# ====================================================================
# 6_place.tcl   Timing-driven placement with repair at SS
# ====================================================================

source flow/common/flow.tcl
open_stage 5_scan_stitch

# Placement with the chains in
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Clock gates' flops pulled together
# Where GATE_SPREAD_UM is set (the 1.15 GHz grade), the flops of a clock
# gate that spread wider than that, in half perimeter, are drawn toward
# their centre until they fit.  The placer pulls each flop toward its own
# data, and a wide gate then needs buffers below it, which cost clock
# power and move its flops' edge away from the rest of the tree.
if {[info exists ::env(GATE_SPREAD_UM)] && $::env(GATE_SPREAD_UM) ne ""} {
    source flow/common/scan.tcl
    set block [ord::get_db_block]
    set limit [expr {$::env(GATE_SPREAD_UM) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set pulled 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set flops {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend flops [$iterm getInst] }
        }
        set xs [lmap flop $flops { lindex [$flop getLocation] 0 }]
        set ys [lmap flop $flops { lindex [$flop getLocation] 1 }]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$spread <= $limit} continue
        set scale [expr {double($limit) / $spread}]
        lassign [group_center $flops] cx cy
        foreach flop $flops {
            lassign [inst_center $flop] x y
            lassign [$flop getLocation] left bottom
            $flop setLocation [expr {round($left + ($x - $cx) * ($scale - 1))}] \
                              [expr {round($bottom + ($y - $cy) * ($scale - 1))}]
        }
        incr pulled
    }
    puts "clock gates whose flops were pulled within $::env(GATE_SPREAD_UM) um: $pulled"
}

# Spare clusters on the grid of the core
source flow/common/spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set clusters {}
set row_index 0
foreach row_fraction $::env(SPARE_ROWS) {
    set column_index 0
    foreach column_fraction $::env(SPARE_COLUMNS) {
        set x [expr {round([$core xMin] + $column_fraction * [$core dx])}]
        set y [expr {round([$core yMin] + $row_fraction * [$core dy])}]
        set name spare_r${row_index}c${column_index}
        insert_spare_cluster $name $x $y $::env(SPARE_KIT) $clock_net
        lappend clusters [list $name $x $y]
        incr column_index
    }
    incr row_index
}
write_spare_plan $results_dir/spare_plan.txt $clusters $::env(SPARE_KIT) $::env(SPARE_MAX_DISTANCE)

# A buffer at every port, so that no port meets logic directly
buffer_ports

# Slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 6_place
save_stage 6_place
