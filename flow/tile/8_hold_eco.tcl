# ====================================================================
# 8_hold_eco.tcl   Hold repair on the routed tile, extracted
# ====================================================================

source flow/common/flow.tcl
open_stage 8_route 1

# Extracted parasitics, as sign-off reads them.  The timer takes the
# extraction only through a SPEF, so it is written and read back, once
# for each corner.
proc time_extracted {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::results_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::results_dir/$name.spef
    }
}
time_extracted 8_route

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# Repair
# Setup first, by sizing the few ends that extraction puts behind, then
# hold, each with a small margin over the extracted timing.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN)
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

time_extracted 8_hold_eco
report_stage 8_hold_eco
save_stage 8_hold_eco
