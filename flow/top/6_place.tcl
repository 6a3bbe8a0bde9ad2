# ====================================================================
# 6_place.tcl   Timing-driven placement with repair at SS
# ====================================================================

source flow/top/top.tcl
open_top_stage 5_scan_stitch

# A buffer at every port.  The cells between an operand register and
# its port (the inverter after the flop's QN and the port buffer) join
# the register's fence, since the fence keeps other cells out of the
# north band.  The next scan flop on the QN net is passed over.
if {$::output_port_buffers} {
    buffer_ports -inputs -outputs
} else {
    buffer_ports -inputs
}
set block [ord::get_db_block]
set joined 0
foreach group [$block getGroups] {
    foreach register [$group getInsts] {
        set net [[$register findITerm QN] getNet]
        for {set depth 0} {$depth < 3 && [llength [$net getBTerms]] == 0} {incr depth} {
            set loads [lmap iterm [$net getITerms] {
                set cell [$iterm getInst]
                expr {[$iterm isInputSignal] && ![[$cell getMaster] isSequential] ? $cell : [continue]}
            }]
            if {[llength $loads] != 1} break
            set cell [lindex $loads 0]
            $group addInst $cell
            incr joined
            set net [lindex [lmap iterm [$cell getITerms] {
                expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
            }] 0]
        }
    }
}
puts "cells fenced with their operand registers: $joined"

# Placement with the chains in
global_placement -timing_driven -routability_driven -density $place_density \
    -routability_target_rc_metric $routability_target \
    -routability_inflation_ratio_coef $inflation_exponent

# --------------------------------------------------------------------
# Replay multiplexers drawn toward the band's middle
# --------------------------------------------------------------------

# Each replay bit's multiplexer drives all eight tiles, so its output
# net's half perimeter is the same anywhere between the end tiles, and
# the placer leaves it by that bit's entry registers, which it spreads to
# the band's ends.  The select then runs from the buffer's control in the
# middle out to the bit and the bit runs back to the far tile.  With
# replay_pull set to a factor (config.tcl), the entry registers and the cells
# from them up to the nets on the tiles' pins move toward the die's
# middle in x by that factor of their distance from it; the detailed
# placement below makes them legal.
if {$::replay_pull ne ""} {
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set moved [dict create]
    set front {}
    foreach inst [$block getInsts] {
        if {[string match {u_buffer.g_entry*} [$inst getName]] && [[$inst getMaster] isSequential]
            && ![string match ICG* [[$inst getMaster] getName]]} {
            dict set moved [$inst getName] $inst
            lappend front $inst
        }
    }
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                # A net on a tile pin ends the cone
                set on_tile 0
                foreach load [$net getITerms] {
                    if {[[$load getInst] getMaster] ne "" && [[[$load getInst] getMaster] getName] eq "trf_tile"} {
                        set on_tile 1
                    }
                }
                if {$on_tile} continue
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {![$load isInputSignal] || [[$cell getMaster] isSequential]
                        || [[$cell getMaster] getName] eq "trf_tile" || [dict exists $moved [$cell getName]]} continue
                    dict set moved [$cell getName] $cell
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    dict for {name inst} $moved {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {round($middle + ($x - $middle) * $::replay_pull)}] $y
    }
    puts [format "entry registers and replay cone drawn toward the middle by %.2f: %d cells" \
              $::replay_pull [dict size $moved]]
}

# --------------------------------------------------------------------
# Spare clusters
# --------------------------------------------------------------------

source flow/common/spares.tcl
set core      [$block getCoreArea]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set row_um    0.27
set clock_net [[$block findBTerm clk] getNet]
set tiles     [tile_instances]
set tile_low  [[[dict get $tiles 0] getBBox] yMin]
set tile_high [[[dict get $tiles 0] getBBox] yMax]

set south_low  [$core yMin]
set south_high [expr {$tile_low - round(($tile_halo_rows + $turn_up_rows) * $row_um * $dbu)}]
set north_low  [expr {$tile_high + round($tile_halo_rows * $row_um * $dbu)}]
set north_high [$core yMax]

set clusters {}
set column 0
for {set x [expr {[$core xMin] + round($spare_pitch_um * $dbu / 2)}]} {$x < [$core xMax]} \
        {set x [expr {$x + round($spare_pitch_um * $dbu)}]} {
    set control [expr {$x >= [lindex $spare_control_um 0] * $dbu && $x <= [lindex $spare_control_um 1] * $dbu}]
    set rows [expr {$control ? $spare_south_rows : [list $spare_south_row]}]
    set row 0
    foreach fraction $rows {
        set y [expr {round($south_low + $fraction * ($south_high - $south_low))}]
        set name spare_s${column}_${row}
        insert_spare_cluster $name $x $y $spare_kit $clock_net
        lappend clusters [list $name $x $y]
        incr row
    }
    incr column
}
dict for {index tile} $tiles {
    set box [$tile getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {($north_low + $north_high) / 2}]
    set name spare_n${index}
    insert_spare_cluster $name $x $y $spare_kit $clock_net [$block findGroup operands_$index]
    lappend clusters [list $name $x $y]
}
write_spare_plan $results_dir/spare_plan.txt $clusters $spare_kit $spare_max_distance

# Slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 6_place
save_stage 6_place

# --------------------------------------------------------------------
# Global route of the placed top, for congestion alone
# --------------------------------------------------------------------

file delete $reports_dir/6_place_congestion.rpt
global_route -allow_congestion -verbose \
    -congestion_report_file $reports_dir/6_place_congestion.rpt \
    -guide_file $results_dir/6_place.guide

overflow_summary $reports_dir/6_place_congestion.rpt $reports_dir/6_place_congestion_summary.rpt
