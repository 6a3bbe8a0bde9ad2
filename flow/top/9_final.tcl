# ====================================================================
# 9_final.tcl   Fill, netlist and parasitics of the routed top
# ====================================================================

source flow/top/top.tcl
open_top_stage 8_route 1

# Threshold recovery where leakage_margin is set (config.tcl), on
# the routed stage's last extraction, which it leaves as it is.  No
# extraction runs in this session before the database is saved, since it
# would drop the router's patches.
if {$::leakage_margin ne ""} {
    source flow/common/leakage.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $results_dir/8_route_final.spef
    }
    if {$::port_budgets_routed ne ""} { read_sdc $::env(SDC_FILE) }
    recover_leakage $::leakage_margin $reports_dir/9_final.leakage.rpt
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database goes out before extraction, which drops the router's patches
save_stage 9_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results_dir/trf_top.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results_dir/trf_top.spef

# Each corner reads the file again, or the slow one keeps no wires
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/trf_top.spef
}
if {$::port_budgets_routed ne ""} { read_sdc $::env(SDC_FILE) }

report_clock_skew -digits 1 > $reports_dir/9_final.skew.rpt
report_stage 9_final
