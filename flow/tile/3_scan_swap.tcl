# ====================================================================
# 3_scan_swap.tcl   Plain flops to their scan twins
# ====================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
open_stage 2_pdn

set swapped [swap_scan_flops scan_en]
puts "swapped $swapped flops to scan flops"

# No plain flop may be left, since every flop joins a chain
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

save_stage 3_scan_swap
