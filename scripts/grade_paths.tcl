# ====================================================================
# grade_paths.tcl   Failing setup paths of a level, or flat, written
#                   out whole for scripts/grade_paths.py to sort
# ====================================================================

# Environment
#   PATHS_LEVEL       tile, top or flat
#   PATHS_LIBS        cell libraries of one corner
#   PATHS_TILE_LIB    the tile's timing view at that corner (level top)
#   PATHS_TILE_NETLIST, PATHS_TILE_SPEF   (levels tile and flat)
#   PATHS_TOP_NETLIST,  PATHS_TOP_SPEF    (levels top and flat)
#   TIMING_MODE, TRF_GRADE   read by the constraints
#   PATHS_OUT         report of every endpoint with negative setup slack
#   PATHS_HOLD_OUT    the same for hold
#   PATHS_SLACK_MAX   optional: endpoints up to this slack in ps instead
#   PATHS_COUNT       optional: at most this many endpoints
# One corner a session, as in sign-off.

set level $::env(PATHS_LEVEL)
source $::env(HIER_HOOKS)

foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
switch $level {
    tile {
        read_verilog $::env(PATHS_TILE_NETLIST)
        link_design trf_tile
        time_inputs_one_by_one
        read_spef $::env(PATHS_TILE_SPEF)
    }
    top {
        read_liberty $::env(PATHS_TILE_LIB)
        read_verilog $::env(PATHS_TOP_NETLIST)
        link_design trf_top
        time_inputs_one_by_one
        read_spef $::env(PATHS_TOP_SPEF)
    }
    flat {
        read_verilog $::env(PATHS_TILE_NETLIST)
        read_verilog $::env(PATHS_TOP_NETLIST)
        link_design trf_top
        time_inputs_one_by_one
        read_spef $::env(PATHS_TOP_SPEF)
        set tiles [lmap cell [get_cells -filter "ref_name == trf_tile"] { get_full_name $cell }]
        if {[llength $tiles] != 8} {
            puts "FAIL  expected 8 trf_tile instances, found [llength $tiles]"
            exit 1
        }
        foreach tile $tiles { read_spef -path $tile $::env(PATHS_TILE_SPEF) }
        # Port budgets count from the top's own register nearest the mean
        # of the top's registers, as in the top's own sign-off
        proc top_reference {args} {
            set pins {}
            set times {}
            foreach pin [all_registers -rise_clock clk -clock_pins] {
                if {[regexp {^g_tile\[} [get_full_name $pin]]} continue
                lappend pins $pin
                lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set nearest [lindex [lsort -real -index 0 [lmap pin $pins time $times { list [expr {abs($time - $mean)}] $pin }]] 0 1]
            set ::outside [list -clock clk -reference_pin $nearest]
        }
        trace add variable ::outside write top_reference
    }
    default {
        puts "FAIL  unknown PATHS_LEVEL $level"
        exit 1
    }
}

set ::clock_tree_built 1
set design [expr {$level eq "tile" ? "trf_tile" : "trf_top"}]
source constraints/$design.sdc
set period [expr {[[lindex [all_clocks] 0] period] * 1e12}]
puts [format "level %s  mode %s  grade %s  period %.0f ps" $level $::env(TIMING_MODE) $grade $period]

set slack_max 0
if {[info exists ::env(PATHS_SLACK_MAX)]} { set slack_max $::env(PATHS_SLACK_MAX) }
set count 100000
if {[info exists ::env(PATHS_COUNT)]} { set count $::env(PATHS_COUNT) }
foreach {side file} [list max $::env(PATHS_OUT) min $::env(PATHS_HOLD_OUT)] {
    sta::redirect_file_begin $file
    puts [format "# level %s  mode %s  grade %s  period %.0f ps" $level $::env(TIMING_MODE) $grade $period]
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max \
        -format full_clock_expanded -fields {input_pin} -digits 2
    sta::redirect_file_end
}
puts "wrote $::env(PATHS_OUT) and $::env(PATHS_HOLD_OUT)"
