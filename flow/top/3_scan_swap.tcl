# ====================================================================
# 3_scan_swap.tcl   The top's own flops to their scan twins
# ====================================================================

source flow/top/top.tcl
read_db $results_dir/2_power.odb

set swapped [swap_scan_flops scan_en]
puts "swapped $swapped flops to scan flops"

# Every flop of the top joins a chain, and the tiles keep their own
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

save_stage 3_scan_swap
