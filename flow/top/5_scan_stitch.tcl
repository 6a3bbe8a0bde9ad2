# ====================================================================
# 5_scan_stitch.tcl   The top's four chains stitched by location
# ====================================================================

source flow/top/top.tcl
open_top_stage 4_global_place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set band  [expr {int($scan_band_um * $dbu)}]

# --------------------------------------------------------------------
# Order
# --------------------------------------------------------------------

# The flops are cut by x into equal strips, one a chain.  A chain runs
# up the west half of its strip (south band, then north band) and down
# the east half.  The top's chains are numbered from scan_in[32].
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [inst_center $inst] 0] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $scan_chains}] \
                             [expr {($chain + 1) * $total / $scan_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lmap pair [lrange $strip 0 [expr {$half - 1}]] { lindex $pair 1 }]
    set east [lmap pair [lrange $strip $half end] { lindex $pair 1 }]
    lappend chains [concat [serpentine $west $band 1] [serpentine $east $band -1]]
}

# Chain ends by their scan-out pins
# With scan_end_at_port (config.tcl), each chain ends at
# the flop nearest its scan_out pin, taken from whichever chain holds it.
# A strip whose east half holds only operand registers otherwise ends its
# chain in the north band, and in mode func that flop's path across the
# strip to the pin was the worst of flat timing; the nearest flop of the
# chain's own strip still stood 71 um away.
if {$::scan_end_at_port} {
    set port $first_scan_chain
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        set best_distance -1
        for {set other 0} {$other < $scan_chains} {incr other} {
            set order [lindex $chains $other]
            set last [expr {$other < $chain ? [llength $order] - 1 : [llength $order]}]
            for {set index 0} {$index < $last} {incr index} {
                lassign [inst_center [lindex $order $index]] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [list $other $index]
                    set best_distance $distance
                }
            }
        }
        lassign $best other index
        set flop [lindex $chains $other $index]
        lset chains $other [lreplace [lindex $chains $other] $index $index]
        lset chains $chain [concat [lindex $chains $chain] [list $flop]]
        puts [format "chain %d ends at [$flop getName], %.1f um from its scan_out pin" \
                  $port [expr {double($best_distance) / $dbu}]]
        incr port
    }
}

# --------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------

set port [expr {$first_scan_chain}]
foreach order $chains {
    set in_term [$block findBTerm "scan_in\[$port\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $in_term connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The RTL drives the output low; its tie and buffer go.
    set out_term [$block findBTerm "scan_out\[$port\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    remove_unloaded $old_net
    incr port
}

# Every scan flop is on exactly one chain
foreach {x inst} [concat {*}$flops] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan flop [$inst getName] is on no chain"
    }
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

set lengths  [lmap order $chains { llength $order }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set lines {}
set port $first_scan_chain
foreach order $chains {
    set wire 0.0
    set last ""
    foreach inst $order {
        set here [inst_center $inst]
        if {$last ne ""} {
            set wire [expr {$wire + (abs([lindex $here 0] - [lindex $last 0]) \
                                     + abs([lindex $here 1] - [lindex $last 1])) / double($dbu)}]
        }
        set last $here
    }
    lappend lines [format "chain %d  flops %5d  wire %8.1f um" $port [llength $order] $wire]
    incr port
}
lappend lines [format "balance  %.2f %%" [expr {100.0 * ($longest - $shortest) / $longest}]]
set channel [open $reports_dir/scan_chains.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Chain order from scan_in, for the shift simulation
set channel [open $results_dir/scan_chains.txt w]
set port $first_scan_chain
foreach order $chains {
    puts $channel "chain $port [join [lmap inst $order { $inst getName }] { }]"
    incr port
}
close $channel

save_stage 5_scan_stitch
write_verilog -remove_cells {TAPCELL*} $results_dir/5_scan_stitch.v
