# ====================================================================
# report.tcl   Timing of one top stage in one mode
# ====================================================================

source flow/top/top.tcl

set stage $::env(STAGE)
set mode  $::env(TIMING_MODE)

# Behind the tree the clock is propagated, and the final stage is timed
# on its extracted wires
set tree_built [expr {[scan $stage %d] >= 7}]
open_top_stage $stage $tree_built
if {$stage eq "9_final"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $results_dir/trf_top.spef
    }
} elseif {[scan $stage %d] >= 8} {
    global_route -critical_nets_percentage 0 -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

report_stage $stage.$mode
report_checks -path_delay max -group_path_count 5000 -format end -slack_max 0 \
    > $reports_dir/$stage.$mode.setup_ends.rpt
