# ====================================================================
# layout_hooks.tcl   Place-and-route options beyond OpenROAD's commands
# ====================================================================

# Clock gates that drive their own flops, with no tree below them; the
# tree above is balanced against the delay of each gate
proc set_leaf_clock_gates {names} {
    set_cts_config -leaf_gates $names
}
