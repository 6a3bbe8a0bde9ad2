# ====================================================================
# 4_global_place.tcl   First global placement, for scan stitching
# ====================================================================

source flow/top/top.tcl
open_top_stage 3_scan_swap

set block [ord::get_db_block]
set die   [$block getDieArea]

# --------------------------------------------------------------------
# Operand registers above their own tile
# --------------------------------------------------------------------

# The registers that a tile's read data and valids feed, directly or
# through one gate, are fenced into the north band above that tile.  The fence admits other cells too, so the port
# buffers and repairs stay free.  It is made after the scan swap, which
# makes the flops anew.
dict for {index tile} [tile_instances] {
    set box [$tile getBBox]
    set region [odb::dbRegion_create $block "operands_$index"]
    odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [$die yMax]
    set group [odb::dbGroup_create $region "operands_$index"]

    set registers {}
    foreach iterm [$tile getITerms] {
        if {![$iterm isOutputSignal] || ![string match op_* [[$iterm getMTerm] getName]]} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || $inst eq $tile} continue
            if {[[$inst getMaster] isSequential]} {
                dict set registers [$inst getName] $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach next [[$output getNet] getITerms] {
                    set register [$next getInst]
                    if {[$next isInputSignal] && [[$register getMaster] isSequential]} {
                        dict set registers [$register getName] $register
                    }
                }
            }
        }
    }
    dict for {name inst} $registers { $group addInst $inst }
    set fenced [dict size $registers]
    if {$fenced != 258} {
        error "tile $index feeds $fenced operand registers, not 258"
    }
}

global_placement -skip_io -density $place_density

save_stage 4_global_place
