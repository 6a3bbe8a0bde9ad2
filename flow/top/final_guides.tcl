# ====================================================================
# final_guides.tcl   Global-route guides of the final top
# ====================================================================

# The guides that detailed routing last followed, as the database keeps
# them: the routed repair's incremental route rewrites those of the nets
# that it touched, after 8_route.guide was written
source flow/top/top.tcl
open_top_stage 9_final 1

global_route -start_incremental
write_guides $results_dir/9_final.guide
