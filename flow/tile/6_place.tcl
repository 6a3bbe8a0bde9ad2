# ====================================================================
# 6_place.tcl   Timing-driven placement with repair at SS
# ====================================================================

source flow/common/flow.tcl
open_stage 5_scan_stitch

# Placement with the chains in
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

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
