# ====================================================================
# 6_place.tcl   Timing-driven placement with repair at SS
# ====================================================================

source flow/common/flow.tcl
open_stage 5_scan_stitch

# Placement with the chains in
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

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
