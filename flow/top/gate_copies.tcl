# ====================================================================
# gate_copies.tcl   Clock report of the top's clock gate copies
# ====================================================================

# For every copy of the top's clock gates on a saved stage: its flops,
# their box, the copy's place against their centre, its cell, its input
# slew, its load (pin and wire capacitance), its output wire by layer,
# and its delay at SS from its clock pin to its latest and earliest flop,
# split into the gate's own delay and the wire's.  The final stage is
# timed on the flow's extraction, a routed stage on global routes and an
# earlier one on placement.  The report goes to GATE_REPORT, one line a
# copy (tab separated, for scripts/gate_copy_table.py) and a summary.
#   make top-query SCRIPT=flow/top/gate_copies.tcl STAGE=9_final

source flow/top/top.tcl

set stage  $::env(STAGE)
set report $::env(GATE_REPORT)

open_top_stage $stage 1
if {$stage eq "9_final"} {
    foreach corner {slow fast} { read_spef -corner $corner $results_dir/trf_top.spef }
} elseif {[scan $stage %d] >= 8} {
    global_route -critical_nets_percentage 0 -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set lines {}

# Routed length of a net by layer, in um, as a dictionary from layer
# name to length; empty where the net has no routed wire
proc wire_by_layer {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while 1 {
        set op [$decoder next]
        # Opcodes: 0 path, 1 junction, 2 short, 3 vwire, 4 point,
        # 5 point with extension, 6 via, 7 tech via, 8 rect, 9 iterm,
        # 10 bterm, 11 rule, 12 end
        if {$op == 12} break
        if {$op <= 3} {
            set last {}
        } elseif {$op == 4 || $op == 5} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [[$decoder getLayer] getName] $length
            }
            set last $point
        } elseif {$op != 6 && $op != 7 && $op != 8 && $op != 9 && $op != 10 && $op != 11} {
            error "net [$net getName]: wire opcode $op not known"
        }
    }
    dict map {layer length} $lengths { ord::dbu_to_microns $length }
}

# Pin and wire capacitance of a net at SS, from the timer's net report
proc net_loads {name} {
    sta::with_output_to_variable text { report_net -digits 4 -corner slow $name }
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "net $name: no pin capacitance in the net report"
    }
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> wire_low wire_high]} {
        error "net $name: no wire capacitance in the net report"
    }
    if {$high eq ""} { set high $low }
    if {$wire_high eq ""} { set wire_high $wire_low }
    list $high $wire_high
}

proc late  {pin} { get_property $pin arrival_max_rise }
proc slew  {pin} { get_property $pin slew_max_rise }

set header {kind gate copy cell flops x_min_um x_max_um y_min_um y_max_um dx_um dy_um slew_in_ps
            pin_cap_ff wire_cap_ff wire_um layers feed_cell feed_fanout feed_wire_um feed_layers clk_ps gate_ps
            wire_late_ps wire_early_ps late_ps early_ps}
lappend lines [join $header \t]

# Leaf drivers of the top's own registers: clock gate copies, and the
# tree's buffers that drive registers directly (kind buffer), for the
# early end of the spread
set leaves [dict create]
foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {[regexp {^g_tile\[} [get_full_name $pin]]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { error "clock pin [get_full_name $pin] has [llength $driver] drivers" }
    dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
}

set copies 0
foreach name [lsort [dict keys $leaves]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "leaf driver $name not in the database" }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set kind gate
        set in_pin CLK
        set out_pin GCLK
        incr copies
    } else {
        set kind buffer
        set in_pin A
        set out_pin Y
    }
    set base $name
    set copy 0
    regexp {^(.*)_copy(\d+)$} $name -> base copy
    set net [[$inst findITerm $out_pin] getNet]
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        # Every gate copy is a leaf of the tree: it drives registers alone
        if {$kind eq "gate" && ![[[$iterm getInst] getMaster] isSequential]} {
            error "gate copy $name drives [[$iterm getInst] getName], which is no register"
        }
        lappend flops $iterm
    }
    set xs [lmap iterm $flops { um [lindex [inst_center [$iterm getInst]] 0] }]
    set ys [lmap iterm $flops { um [lindex [inst_center [$iterm getInst]] 1] }]
    set x_mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y_mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [inst_center $inst] gate_x gate_y
    set clock_pin [get_pins $name/$in_pin]
    set gclk [late [get_pins $name/$out_pin]]
    set clk  [late $clock_pin]
    set arrivals [lmap iterm $flops { late [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }]
    set high [tcl::mathfunc::max {*}$arrivals]
    set low  [tcl::mathfunc::min {*}$arrivals]
    lassign [net_loads [get_full_name [get_nets -of_objects [get_pins $name/$out_pin]]]] pin_cap wire_cap
    set layers [wire_by_layer $net]
    set total 0.0
    foreach {layer length} $layers { set total [expr {$total + $length}] }
    set layer_text [join [lmap {layer length} [lsort -stride 2 -index 0 $layers] { format "%s:%.1f" $layer $length }] ,]
    if {$layer_text eq ""} { set layer_text - }
    # The cell that drives the leaf's clock input, its fanout and its wire
    set feed_net [[$inst findITerm $in_pin] getNet]
    set feed_cell -
    set feed_fanout 0
    foreach iterm [$feed_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set feed_cell [[[$iterm getInst] getMaster] getName]
        } else {
            incr feed_fanout
        }
    }
    set feed_wire 0.0
    set feed_layers [wire_by_layer $feed_net]
    foreach {layer length} $feed_layers { set feed_wire [expr {$feed_wire + $length}] }
    set feed_text [join [lmap {layer length} [lsort -stride 2 -index 0 $feed_layers] { format "%s:%.1f" $layer $length }] ,]
    if {$feed_text eq ""} { set feed_text - }
    lappend lines [join [list $kind $base $copy $master [llength $flops] \
        [format %.2f [tcl::mathfunc::min {*}$xs]] [format %.2f [tcl::mathfunc::max {*}$xs]] \
        [format %.2f [tcl::mathfunc::min {*}$ys]] [format %.2f [tcl::mathfunc::max {*}$ys]] \
        [format %.2f [expr {[um $gate_x] - $x_mean}]] [format %.2f [expr {[um $gate_y] - $y_mean}]] \
        [format %.1f [slew $clock_pin]] [format %.3f $pin_cap] [format %.3f $wire_cap] \
        [format %.1f $total] $layer_text $feed_cell $feed_fanout [format %.1f $feed_wire] $feed_text \
        [format %.1f $clk] [format %.1f [expr {$gclk - $clk}]] \
        [format %.1f [expr {$high - $gclk}]] [format %.1f [expr {$low - $gclk}]] \
        [format %.1f $high] [format %.1f $low]] \t]
}
if {!$copies} { error "no clock gate copy in stage $stage" }

# Late arrivals over all the top's own registers, for the spread
set arrivals {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {[regexp {^g_tile\[} [get_full_name $pin]]} continue
    lappend arrivals [late $pin]
}
lappend lines [format "# registers %d late arrival %.1f to %.1f ps, spread %.1f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
lappend lines "# stage $stage, grade $::flow_grade, gate copies $copies"
lappend lines "# generated by flow/top/gate_copies.tcl from $results_dir/$stage.odb"

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "gate copies: $copies, report $report"
