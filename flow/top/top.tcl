# ====================================================================
# top.tcl   Shared set-up of the top layout stages
# ====================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/top/config.tcl

# --------------------------------------------------------------------
# Tile views
# --------------------------------------------------------------------

proc read_tile_views {} {
    read_liberty -corner slow $::env(TILE_LIB_SS)
    read_liberty -corner fast $::env(TILE_LIB_FF)
}

# Behind the clock tree the port budgets count from the tree's mean arrival
proc open_top_stage {previous {tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_libraries
    read_tile_views
    read_db $::results_dir/$previous.odb
    read_constraints
    set_layers
    set_global_routing_layer_adjustment \
        $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::routing_adjustment
}

# --------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------

# Tile instances as a dictionary from tile index to instance
proc tile_instances {} {
    set tiles [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "trf_tile"} continue
        if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "tile instance [$inst getName] has no index"
        }
        dict set tiles $index $inst
    }
    if {[dict size $tiles] != 8} {
        error "expected 8 tile instances, found [dict size $tiles]"
    }
    return [dict map {index inst} [lsort -stride 2 -integer -index 0 $tiles] { set inst }]
}

proc um {dbu_value} {
    return [ord::dbu_to_microns $dbu_value]
}

# --------------------------------------------------------------------
# Global route overflow
# --------------------------------------------------------------------

# Overflow from the router's congestion report, over the die and in the
# south band, written as a summary.  Returns the die's total.
proc overflow_summary {report summary} {
    set tile_bottom [tcl::mathfunc::min {*}[lmap {index inst} [tile_instances] {
        um [[$inst getBBox] yMin]
    }]]
    set south 0
    set total 0
    if {[file exists $report]} {
        set channel [open $report]
        set overflow 0
        foreach line [split [read $channel] \n] {
            regexp {congestion:(\d+)} $line -> overflow
            if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
                incr total $overflow
                if {$y2 <= $tile_bottom} { incr south $overflow }
            }
        }
        close $channel
    } else {
        close [open $report w]
    }
    set channel [open $summary w]
    puts $channel [format "overflow_total       %d" $total]
    puts $channel [format "overflow_south_band  %d" $south]
    close $channel
    puts "overflow: $total in all, $south in the south band"
    return $total
}
