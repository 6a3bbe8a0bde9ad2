# ====================================================================
# 7_cts.tcl   Clock tree through the bank clock gates, repair
# ====================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
open_stage 6_place

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Clock gates at their flops
# --------------------------------------------------------------------

# Each bank clock gate drives its 16 flops directly, with no tree below
# it, from the centre of its flops and sized for their wire.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend flops [$iterm getInst] }
    }
    lassign [group_center $flops] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lappend gates [$inst getName]
}
# Where CTS_GATE_WIDE_UM is set (the 1.15 GHz grade), a gate whose flops
# spread wider than that, in half-perimeter, is no leaf gate: the tree
# builder puts buffers below it, for its longer wire
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set wide_gates {}
if {[info exists ::env(CTS_GATE_WIDE_UM)] && $::env(CTS_GATE_WIDE_UM) ne ""} {
    foreach name $gates {
        set net [[[$block findInst $name] findITerm GCLK] getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$spread > $::env(CTS_GATE_WIDE_UM)} { lappend wide_gates $name }
    }
    puts "clock gates wider than $::env(CTS_GATE_WIDE_UM) um, with buffers below: [llength $wide_gates] of [llength $gates]"
    foreach name $wide_gates { puts "  $name" }
}
foreach name $gates {
    replace_cell [get_cells $name] $::env(CTS_GATE_CELL)
}
detailed_placement
set_leaf_clock_gates [lmap name $gates { expr {$name in $wide_gates ? [continue] : $name} }]

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) \
    -root_buf [lindex $::env(CTS_BUF_LIST) end] {*}$::env(CTS_TOOL_ARGS)

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports_dir/7_cts.skew.rpt
report_stage 7_cts
save_stage 7_cts
