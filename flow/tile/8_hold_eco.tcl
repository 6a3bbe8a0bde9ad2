# ====================================================================
# 8_hold_eco.tcl   Hold repair on the routed tile, extracted
# ====================================================================

source flow/common/flow.tcl
open_stage 8_route 1

# Extracted parasitics, as sign-off reads them
extract_parasitics -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# Repair
# Only hold is repaired here. The margin is wider than the router's,
# because the router's estimate read 4 ps more hold slack than the
# extracted sign-off timing on the same scan hops.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement

# Nets of new or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "hold ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route -output_drc $reports_dir/8_hold_eco.drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage 8_hold_eco
save_stage 8_hold_eco
