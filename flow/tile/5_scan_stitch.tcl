# ====================================================================
# 5_scan_stitch.tcl   Scan chains stitched by location
# ====================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
open_stage 4_global_place

# Bands of five rows
set chains [stitch_scan_chains $::env(SCAN_CHAINS) 1.35]

# Lengths, balance and wire estimate of each chain
set lengths [lmap chain $chains { llength $chain }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}
set index 0
foreach chain $chains {
    set wire 0.0
    set last ""
    foreach name $chain {
        set here [inst_center [$block findInst $name]]
        if {$last ne ""} {
            set wire [expr {$wire + (abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])) / double($dbu)}]
        }
        set last $here
    }
    lappend lines [format "chain %d  flops %5d  wire %8.1f um" $index [llength $chain] $wire]
    incr index
}
lappend lines [format "balance  %.2f %%" [expr {100.0 * ($longest - $shortest) / $longest}]]
set channel [open $reports_dir/scan_chains.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Chain order, scan_in[i] first, for the shift simulation
set channel [open $results_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    puts $channel "chain $index [join $chain { }]"
    incr index
}
close $channel

save_stage 5_scan_stitch
write_verilog -remove_cells {TAPCELL*} $results_dir/5_scan_stitch.v
