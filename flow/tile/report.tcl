# ====================================================================
# report.tcl   Timing of one stage's database in one mode
# ====================================================================

source flow/common/flow.tcl

set stage $::env(STAGE)
set mode  $::env(TIMING_MODE)
set tree_built [expr {[scan $stage %d] >= 7}]
open_stage $stage $tree_built

if {[scan $stage %d] >= 9} {
    read_spef $results_dir/trf_tile.spef
} elseif {[scan $stage %d] >= 8} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

report_stage $stage.$mode
report_checks -path_delay max -group_path_count 5000 -format end -slack_max 0 \
    > $reports_dir/$stage.$mode.setup_ends.rpt
report_checks -path_delay min -group_path_count 5000 -format end -slack_max 0 \
    > $reports_dir/$stage.$mode.hold_ends.rpt
