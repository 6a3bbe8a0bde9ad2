# ====================================================================
# 7_cts.tcl   Clock tree through the bank clock gates, repair
# ====================================================================

source flow/common/flow.tcl
open_stage 6_place

# Tree from the south clk pin, balanced through every clock gate
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) \
    -root_buf [lindex $::env(CTS_BUF_LIST) end] {*}$::env(CTS_TOOL_ARGS)

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports_dir/7_cts.skew.rpt
report_stage 7_cts
save_stage 7_cts
