# ====================================================================
# level.tcl   Routed level with libraries and extracted wires
# ====================================================================

set design    $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# Setup at SS and hold at FF, as in the layout stages
define_corners slow fast
foreach lib $::env(LIB_FILES_SS) { read_liberty -corner slow $lib }
foreach lib $::env(LIB_FILES_FF) { read_liberty -corner fast $lib }
if {[info exists ::env(TILE_LIB_SS)]} {
    read_liberty -corner slow $::env(TILE_LIB_SS)
    read_liberty -corner fast $::env(TILE_LIB_FF)
}
read_db $level_dir/9_final.odb

# Each corner reads the file, or the slow one keeps no wires
proc read_wires {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::level_dir/$::design.spef
    }
}

# Worst slack of each corner and side, over all paths and over the port
# paths, as lines of corner, side, group and slack in ps
proc slack_lines {} {
    set lines {}
    foreach corner {slow fast} {
        foreach side {max min} {
            lappend lines [format "%s %s all %.3f" $corner $side [sta::worst_slack -$side -corner $corner]]
            foreach group {inputs outputs} option [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
                set paths [find_timing_paths {*}$option -path_delay $side -corner $corner]
                set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
                lappend lines "$corner $side $group $slack"
            }
        }
    }
    return $lines
}
