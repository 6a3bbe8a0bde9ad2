# ====================================================================
# timer_hooks.tcl   Timer options beyond OpenSTA's commands
# ====================================================================

# The checks across the hierarchy (scripts/hier_*.tcl) source this file
# and call its procedures after link_design.  They run on laypnr
# (HIER_PNR in tools.mk) and, for a comparison, on OpenROAD's sta, which
# has none of laypnr's commands and needs none of them.

# Each input of a gate timed on its own, with the others held, as the
# Liberty arcs and the sign-off timer read them.  By default laypnr times
# two inputs of a gate on one net as switching together: on the AO and
# OA cells with two inputs on one net (1,249 of the tile's 11,253 cells,
# 213 of the top's) that made the flat setup slack of release 1.1 3.0 ps
# smaller and its top-to-tile hold slack 14.0 ps smaller than sign-off's
# reading (tools/logs/hier_laypnr.txt).
proc time_inputs_one_by_one {} {
    if {[llength [info commands set_joint_inputs]]} {
        set_joint_inputs 0
        puts "timer hook: inputs of a gate timed one by one (set_joint_inputs 0)"
    }
}
