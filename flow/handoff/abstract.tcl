# ====================================================================
# abstract.tcl   LEF abstract of the routed top
# ====================================================================

# Each occupied layer is blocked over the whole die: M1 to M7 for the
# cells and signals, M8 and M9 for the grid.  The supply pins are the
# grid's shapes on M7 to M9 that the layout marks as pins.
read_db $::env(LEVEL_DIR)/9_final.odb
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
