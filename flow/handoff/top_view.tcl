# ====================================================================
# top_view.tcl   Top timing view of one corner
# ====================================================================

# One corner a session, because with several loaded every view gets the
# slow corner's clock to output, which hides hold misses above the top.
set corner    $::env(VIEW_CORNER)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES_[string toupper $corner]) { read_liberty $lib }
read_liberty $::env(TILE_LIB)
read_db $level_dir/9_final.odb

set ::clock_tree_built 1
read_sdc constraints/trf_top_view.sdc
read_spef $level_dir/trf_top.spef
write_timing_model -library_name trf_top_$corner $::env(VIEW_OUT)
