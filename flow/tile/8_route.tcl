# ====================================================================
# 8_route.tcl   Global and detailed routing on M2 to M6, repair
# ====================================================================

source flow/common/flow.tcl
open_stage 7_cts 1

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports_dir/8_route.congestion.rpt

# Setup at SS and hold at FF on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 8_global_route

detailed_route -output_drc $reports_dir/8_route.drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)

save_stage 8_route
