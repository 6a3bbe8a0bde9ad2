# ====================================================================
# 9_views.tcl   Tile timing view of one corner
# ====================================================================

# One corner a session, because with several loaded every view gets the
# slow corner's clock to output, which hides hold misses at the top.
source flow/common/flow.tcl

set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
foreach lib $::env(LIB_FILES_[string toupper $corner]) { read_liberty $lib }
read_db $results_dir/9_final.odb
read_sdc constraints/trf_tile_view.sdc
read_spef $results_dir/trf_tile.spef
write_timing_model -library_name trf_tile_$corner $results_dir/trf_tile_$corner.lib
