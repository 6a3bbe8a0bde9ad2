# ====================================================================
# 9_final.tcl   Fill, extraction and the tile's hand-off views
# ====================================================================

source flow/common/flow.tcl
open_stage 8_hold_eco 1

# Threshold recovery where TILE_LEAKAGE_MARGIN is set (the 1.15 GHz
# grade, flow/tile/config.mk), on the hold ECO's extracted wires, which it
# leaves as they are.  No extraction runs in this session before the
# database is saved, since it would drop the router's patches.
if {[info exists ::env(TILE_LEAKAGE_MARGIN)] && $::env(TILE_LEAKAGE_MARGIN) ne ""} {
    source flow/common/leakage.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $results_dir/8_hold_eco.spef
    }
    recover_leakage $::env(TILE_LEAKAGE_MARGIN) $reports_dir/9_final.leakage.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database goes out before extraction, which drops the router's patches
save_stage 9_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results_dir/trf_tile.v
write_abstract_lef -bloat_occupied_layers $results_dir/trf_tile.lef

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results_dir/trf_tile.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/trf_tile.spef
}
write_sdc $results_dir/trf_tile.sdc

report_clock_skew -digits 1 > $reports_dir/9_final.skew.rpt
report_stage 9_final
