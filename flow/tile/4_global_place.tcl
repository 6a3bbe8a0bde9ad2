# ====================================================================
# 4_global_place.tcl   First global placement, for scan stitching
# ====================================================================

source flow/common/flow.tcl
open_stage 3_scan_swap

global_placement -density $::env(PLACE_DENSITY)

save_stage 4_global_place
