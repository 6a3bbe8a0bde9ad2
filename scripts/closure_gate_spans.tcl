# ====================================================================
# closure_gate_spans.tcl   Spread in x of the flops under each of the
#                          top's clock gate copies, from a saved stage
# ====================================================================

# Reads CLOSURE_ODB and writes CLOSURE_SPANS_OUT: one line a clock gate
# (name, cell, flops, x span and y span of its flops in um, routed length
# of its GCLK net in um), widest first.  Fails on a database without
# clock gates.
read_db $::env(CLOSURE_ODB)
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^g_tile} [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {![llength $xs]} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [llength $xs] \
        [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}] \
        [expr {$length / 1000.0}]]
}
if {![llength $rows]} {
    puts "FAIL  no clock gate at the top of $::env(CLOSURE_ODB)"
    exit 1
}
set channel [open $::env(CLOSURE_SPANS_OUT) w]
puts $channel [join {gate cell flops x_span_um y_span_um gclk_wire_um} \t]
set wide 0
foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $channel [join [lmap value $row { expr {[string is integer -strict $value] || ![string is double -strict $value] ? $value : [format %.1f $value]} }] \t]
    if {[lindex $row 3] > 40.0} { incr wide }
}
close $channel
puts "PASS  [llength $rows] clock gates, $wide with flops over 40 um in x, in $::env(CLOSURE_SPANS_OUT)"
