# ====================================================================
# 7_cts.tcl   Clock tree to registers and tiles, repair
# ====================================================================

source flow/top/top.tcl
open_top_stage 6_place

# --------------------------------------------------------------------
# Clock gates copied along the strip
# --------------------------------------------------------------------

# Each buffer entry's clock gate clocks 142 flops spread along the whole
# strip, and each port capture gate 134 flops over 57 to 114 um.  A tree
# behind one gate then spreads the entry flops over 66 ps at SS.  Each
# gate gets a copy for every run of up to gate_flops of its flops in x,
# at their centre and with the same enables, and every copy drives its
# flops directly, as a leaf of the tree.
# Runs of {x iterm} pairs, each cut at its widest gap in x while it
# spans more than span
proc split_wide_runs {runs span} {
    set done {}
    while {[llength $runs]} {
        set runs [lassign $runs run]
        set width [expr {[lindex $run end 0] - [lindex $run 0 0]}]
        if {$width <= $span || [llength $run] < 2} {
            lappend done $run
            continue
        }
        set cut 1
        set widest -1
        for {set at 1} {$at < [llength $run]} {incr at} {
            set gap [expr {[lindex $run $at 0] - [lindex $run [expr {$at - 1}] 0]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $at
            }
        }
        set runs [linsert $runs 0 [lrange $run 0 [expr {$cut - 1}]] [lrange $run $cut end]]
    }
    return $done
}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $gate_cell]
set leaf_gates {}
foreach gate [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }] {
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend flops [list [lindex [inst_center [$iterm getInst]] 0] $iterm]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set parts [expr {([llength $flops] + $gate_flops - 1) / $gate_flops}]
    set runs {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend runs [lrange $flops [expr {$part * [llength $flops] / $parts}] \
                          [expr {($part + 1) * [llength $flops] / $parts - 1}]]
    }
    # With gate_span_um (config.tcl), a run whose flops spread wider in x is cut
    # at its widest gap until none does: in release 1.4 one copy of each
    # entry's gate drove 12 flops over 60 um, and its 70 ps delay set the
    # latest of the top's registers.
    if {$::gate_span_um ne ""} {
        set runs [split_wide_runs $runs [ord::microns_to_dbu $::gate_span_um]]
        set parts [llength $runs]
    }
    for {set part 0} {$part < $parts} {incr part} {
        set members [lmap item [lindex $runs $part] { lindex $item 1 }]
        if {$part == 0} {
            set copy $gate
            $copy swapMaster $master
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_copy$part"]
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[$gate getName]_copy${part}_clk"]
            [$copy findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [group_center [lmap iterm $members { $iterm getInst }]] x y
        $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        lappend leaf_gates [$copy getName]
    }
}
puts "clock gates as leaves: [llength $leaf_gates]"
global_connect
detailed_placement
set_leaf_clock_gates $leaf_gates

# --------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------

# The tiles' clk pins are sinks whose insertion delay comes from their
# Liberty (max_clock_tree_path), so the top's own registers are built
# as late as the tiles' registers.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -sink_clustering_size $cts_cluster_size -apply_ndr none {*}$::env(CTS_TOOL_ARGS)

# --------------------------------------------------------------------
# Tree cells that feed the gate copies
# --------------------------------------------------------------------

# With gate_feed_copies (config.tcl), a tree cell that drives more gate
# copies than that gets clones of itself, on its own input net, each
# for a run of the copies in x at their centre; the run nearest the cell
# stays with it, with the net's other loads.  A clone's net is a clock
# net like the tree's, and the tree's depth does not change.  The
# copies' delay follows the edge at their clock pins: in release 2.0 at
# 1.15 GHz ten tree cells drove the 134 copies, their edges there came
# to 95 ps at SS, and the copies behind them held the top's latest
# registers (runs/release_2_1.rst, section 1).
proc split_gate_feeds {gates limit report} {
    set block [ord::get_db_block]
    set feeds [dict create]
    foreach name $gates {
        set inst [$block findInst $name]
        dict lappend feeds [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set lines {}
    set clones 0
    foreach net_name [lsort [dict keys $feeds]] {
        set copies [dict get $feeds $net_name]
        if {[llength $copies] <= $limit} continue
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "gate copies' clock net $net_name has no driving cell" }
        set master [$driver getMaster]
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq ""} { error "tree cell [$driver getName] has no input net" }
        set sorted [lsort -real -index 0 [lmap copy $copies { list [lindex [inst_center $copy] 0] $copy }]]
        set count [expr {([llength $sorted] + $limit - 1) / $limit}]
        set runs {}
        for {set run 0} {$run < $count} {incr run} {
            lappend runs [lmap item [lrange $sorted [expr {$run * [llength $sorted] / $count}] \
                                        [expr {($run + 1) * [llength $sorted] / $count - 1}]] { lindex $item 1 }]
        }
        # The run whose centre lies nearest the cell stays with it
        lassign [inst_center $driver] driver_x driver_y
        set stay 0
        set best 1e30
        for {set run 0} {$run < $count} {incr run} {
            lassign [group_center [lindex $runs $run]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance < $best} {
                set best $distance
                set stay $run
            }
        }
        for {set run 0} {$run < $count} {incr run} {
            if {$run == $stay} continue
            incr clones
            set clone [odb::dbInst_create $block $master "[$driver getName]_feed$run"]
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { [$clone findITerm [[$iterm getMTerm] getName]] connect $input }
            }
            set clone_net [odb::dbNet_create $block "[$driver getName]_feed${run}_net"]
            $clone_net setSigType CLOCK
            foreach iterm [$clone getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $clone_net }
            }
            foreach copy [lindex $runs $run] {
                set pin [$copy findITerm CLK]
                $pin disconnect
                $pin connect $clone_net
            }
            lassign [group_center [lindex $runs $run]] x y
            $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $clone setPlacementStatus PLACED
        }
        lappend lines [format "%-36s %-20s %3d gate copies -> %d cells" [$driver getName] [$master getName] \
                           [llength $copies] $count]
    }
    lappend lines "clones: $clones"
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

if {$::gate_feed_copies ne ""} {
    split_gate_feeds $leaf_gates $::gate_feed_copies $reports_dir/7_cts.gate_feeds.rpt
    global_connect
    detailed_placement
}

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# --------------------------------------------------------------------
# Tile clock pins moved later
# --------------------------------------------------------------------

# The tree meets the latest register of a tile, while the tile's input
# and read registers sit near the early end of its insertion range.
# Every tile's clk pin therefore gets buffers in front of it, one at a
# time, while the worse of two hold slacks grows: at the tile's inputs,
# and at the operand registers that its read data feeds.
proc worst_hold {pins} {
    tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]
}

proc tile_hold {tile operand_pins} {
    set inputs [lmap pin [get_pins -of_objects [get_cells [$tile getName]] -filter "direction == input"] {
        expr {[get_name $pin] eq "clk" ? [continue] : $pin}
    }]
    estimate_parasitics -placement
    expr {min([worst_hold $inputs], [worst_hold $operand_pins])}
}

set block [ord::get_db_block]
set lines {}
dict for {index tile} [tile_instances] {
    set operand_pins {}
    foreach inst [[$block findGroup operands_$index] getInsts] {
        if {[[$inst getMaster] isSequential]} {
            lappend operand_pins [get_pins "[$inst getName]/D"]
        }
    }
    set best [tile_hold $tile $operand_pins]
    set first $best
    set steps 0
    while {$steps < $tile_clock_steps} {
        set clock_pin [$tile findITerm clk]
        set feed [$clock_pin getNet]
        set buffer [insert_buffer -buffer_cell $tile_clock_delay -load_pins [get_pins "[$tile getName]/clk"] \
                        -buffer_name tile_clock_delay_$index -net_name tile_clock_$index]
        set slack [tile_hold $tile $operand_pins]
        if {$slack <= $best + 1.0} {
            set added [$clock_pin getNet]
            $clock_pin disconnect
            odb::dbInst_destroy [$block findInst [get_full_name $buffer]]
            odb::dbNet_destroy $added
            $clock_pin connect $feed
            break
        }
        set best $slack
        incr steps
    }
    lappend lines [format "tile %d  delay buffers %d  worst hold %6.1f -> %6.1f ps" $index $steps $first $best]
}
detailed_placement
set channel [open $reports_dir/7_cts.tile_clock.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# --------------------------------------------------------------------
# Repair: setup at SS and hold at FF, mode merged
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin_cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

report_clock_skew -digits 1 > $reports_dir/7_cts.skew.rpt
report_stage 7_cts
save_stage 7_cts
