# ====================================================================
# replay_paths.tcl   Setup of the replay paths into the tiles, by stage
# ====================================================================

# The replay paths run from the collision buffer to the tiles' wb_rep_*
# pins, against the tile's view.  On a saved stage (timed on placement,
# on global routes from 8_route on, or on the flow's extraction at
# 9_final, as report.tcl does) this writes to REPLAY_REPORT the worst
# setup slack at SS over those pins, how many pins lie under 10 and 20
# ps, the threshold mix of the cells on the worst paths, and the worst
# path in full.
#   make top-query SCRIPT=flow/top/replay_paths.tcl STAGE=6_place REPLAY_REPORT=FILE

source flow/top/top.tcl

set stage  $::env(STAGE)
set report $::env(REPLAY_REPORT)

set tree_built [expr {[scan $stage %d] >= 7}]
open_top_stage $stage $tree_built
if {$stage eq "9_final"} {
    foreach corner {slow fast} { read_spef -corner $corner $results_dir/trf_top.spef }
} elseif {[scan $stage %d] >= 8} {
    global_route -critical_nets_percentage 0 -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set pins {}
foreach tile [get_cells -filter "ref_name == trf_tile"] {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        if {[string match wb_rep_* [get_property $pin lib_pin_name]]} { lappend pins $pin }
    }
}
if {[llength $pins] == 0} { error "no wb_rep_* pins on the tiles" }

set slacks [lsort -real -index 1 [lmap pin $pins { list $pin [get_property $pin slack_max] }]]
set worst  [lindex $slacks 0 1]
set under10 0
set under20 0
foreach item $slacks {
    if {[lindex $item 1] < 10.0} { incr under10 }
    if {[lindex $item 1] < 20.0} { incr under20 }
}
set first64 [lrange $slacks 0 63]
set mean64 [expr {[tcl::mathop::+ {*}[lmap item $first64 { lindex $item 1 }]] / [llength $first64]}]

# Thresholds of the cells on the worst 64 paths
set kinds [dict create R 0 L 0 SL 0]
set seen [dict create]
foreach item $first64 {
    set path [lindex [find_timing_paths -to [lindex $item 0] -path_delay max] 0]
    foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> kind]} { dict incr kinds $kind }
    }
}

set lines {}
lappend lines [format "stage %s  replay pins %d  worst %.1f ps  under 10 ps %d  under 20 ps %d  mean of worst 64 %.1f ps" \
                   $stage [llength $pins] $worst $under10 $under20 $mean64]
lappend lines [format "cells on the worst 64 paths: R %d  L %d  SL %d" \
                   [dict get $kinds R] [dict get $kinds L] [dict get $kinds SL]]
set channel [open $report w]
puts $channel [join $lines \n]
puts $channel ""
close $channel
puts [join $lines \n]
report_checks -to [lindex $slacks 0 0] -path_delay max -fields {fanout cap slew} -digits 1 >> $report
