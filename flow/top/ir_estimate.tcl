# ====================================================================
# ir_estimate.tcl   Static drop of the top grid at estimated power
# ====================================================================

# Vectorless power is only an estimate: the top's inputs toggle every
# other cycle, its nets a quarter of the cycles, and each tile draws
# TILE_POWER_MW at its supply pins.  Sign-off measures the workload.
source flow/top/top.tcl
open_top_stage $::env(STAGE)

# M8 and M9 carry no signal, so the kit gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.25
estimate_parasitics -placement
dict for {index tile} [tile_instances] {
    set_pdnsim_inst_power -inst [$tile getName] -power [expr {$::env(TILE_POWER_MW) * 1e-3}]
}
report_power -corner slow > $reports_dir/ir_power.rpt

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $results_dir/bumps.$net \
        -voltage_file $reports_dir/ir_$net.csv
}
