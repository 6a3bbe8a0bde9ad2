# ====================================================================
# 8_route.tcl   Global and detailed routing on M2 to M7
# ====================================================================

source flow/top/top.tcl
open_top_stage 7_cts 1

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------------
# Global route and repair on its wires
# --------------------------------------------------------------------

# Timing-driven global routing keeps the critical nets on the straight
# way at the tiles' pin row, which is where the whole broadcast runs, so
# nets are routed by congestion alone.
global_route -critical_nets_percentage 0
estimate_parasitics -global_routing

# Repair only what misses on the global routes.  repair_design also
# buffers every net into the tiles for sharper edges, which no limit
# asks for: on this top that took 4,000 buffers and cost 50 ps of setup.
global_route -start_incremental
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                        + [sta::max_fanout_violation_count]}]
if {$limit_misses > 0} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin

repair_hold $hold_margin_route
detailed_placement
check_placement -verbose
global_route -end_incremental

# A fresh route of the repaired netlist gives the guides and the
# overflow that stand.  The router ends once every gcell edge has free
# tracks, so a few edges can stay over the derated capacity, and those
# in the south band are routed again below; make top-check fails on any
# that are left.
proc fresh_global_route {} {
    global reports_dir results_dir
    file delete $reports_dir/8_route_congestion.rpt
    global_route -critical_nets_percentage 0 -allow_congestion -verbose \
        -congestion_report_file $reports_dir/8_route_congestion.rpt \
        -guide_file $results_dir/8_route.guide
    overflow_summary $reports_dir/8_route_congestion.rpt $reports_dir/8_route_congestion_summary.rpt
}
fresh_global_route

proc derate_band_edges {edges gcell_nm} {
    set g [expr {$gcell_nm / 1000.0}]
    set e 0.01
    foreach {- layer x y} $edges {
        if {$layer in {M2 M4 M6}} {
            set region [list [expr {$x - $g + $e}] [expr {$y + $e}] [expr {$x + $g - $e}] [expr {$y + $g - $e}]]
        } else {
            set region [list [expr {$x - $g + $e}] [expr {$y + $e}] [expr {$x - $e}] [expr {$y + 2 * $g - $e}]]
        }
        puts "  derate $layer by $::band_edge_derate in $region"
        set_global_routing_region_adjustment $region -layer $layer -adjustment $::band_edge_derate
    }
}

# Band edges over the band's fixed capacity are derated on their layer,
# the two gcells on either side of the edge, and the whole route is run
# again.  An edge on M2, M4 or M6 joins two gcells side by side, one on
# M3, M5 or M7 two above each other.  The check prints each edge at the
# right side of its left or only column and at the bottom of its lower
# or only row.
proc band_route_rounds {} {
    global results_dir band_route_rounds
    for {set round 1} {$round <= $band_route_rounds} {incr round} {
        write_def $results_dir/8_route_band.def
        set status [catch {exec python3 scripts/band_capacity.py $results_dir/8_route_band.def \
                               $results_dir/8_route.guide} band_report]
        if {![regexp -line {^south band rows 0 to \d+ of (\d+) nm} $band_report - gcell_nm]} {
            error "band check did not run: $band_report"
        }
        set edges [regexp -all -inline -line {^over (M\d) edge x = ([0-9.]+) um y = ([0-9.]+) um} $band_report]
        puts "band round $round: [expr {[llength $edges] / 4}] edges over the fixed capacity"
        if {$status == 0 && [llength $edges] == 0} {
            break
        }
        if {[llength $edges] == 0} {
            error "band check failed without an edge: $band_report"
        }
        derate_band_edges $edges $gcell_nm
        fresh_global_route
    }
    file delete $results_dir/8_route_band.def
}
band_route_rounds
estimate_parasitics -global_routing
report_stage 8_global_route

# --------------------------------------------------------------------
# Detailed route, M8 and M9 left to the supply
# --------------------------------------------------------------------

set route_options [list -output_drc $reports_dir/8_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$route_options

# Extraction drops the router's patches, so the routed database goes out
# first
save_stage 8_route

# --------------------------------------------------------------------
# Setup and hold on extracted wires
# --------------------------------------------------------------------

# Scan hops between gated branches of the tree lose up to 12 ps of hold
# from global routes to extraction, and the broadcast to the far tiles
# some setup, so both are repaired once more on the routed wires and the
# touched nets are routed again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results_dir/8_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/8_route.spef
}

# Where port_budgets_routed is set (config.tcl), the port budgets are
# taken again on these wires, so that the register at the mean arrival
# is picked as the checks pick it
if {$::port_budgets_routed ne ""} {
    read_sdc $::env(SDC_FILE)
}

# Input ports are timed from the mean arrival at one register, which
# sign-off may pick differently from this session.  Its pick read port
# hold 13 ps worse, so the repair here takes the inputs 15 ps earlier.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] [all_inputs -no_clocks]
puts [format "extracted setup and hold before repair: %.1f and %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
set band_fresh $::band_fresh_route
if {!$band_fresh && ([sta::worst_slack -max] < $setup_margin_routed || [sta::worst_slack -min] < $hold_margin_routed)} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin_routed
    repair_hold $hold_margin_routed
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_options
    save_stage 8_route
}

# With band_fresh_route (config.tcl, both grades), the repair is routed
# afresh with the band rounds, so that the guides that detailed routing
# follows are those that the band check passed.  The incremental route
# had left south-band edges over, and rerouting the nets across them made
# more.  The fresh route moves wires that the repair judged, and in one layout
# the steering to the tiles lost 34 ps with it.  Where
# setup_margin_fresh is set, the new wires are extracted, and setup
# under that margin takes one more round of repair and fresh route.
#
# Where clock_balance_steps is set (a number of steps), the leaf clock
# drivers are sized on these extracted wires first (clock_balance.tcl),
# and a resized leaf makes at least one round of repair and fresh route.
set force_fresh 0
if {$band_fresh && $::clock_balance_steps ne ""} {
    source flow/top/clock_balance.tcl
    if {[balance_clock_leaves $::clock_balance_steps $reports_dir/8_route_clock_balance.rpt]} {
        detailed_placement
        set force_fresh 1
    }
}
set fresh_rounds 0
set fresh_limit [expr {$::setup_margin_fresh ne "" ? 2 : 1}]
while {$band_fresh && $fresh_rounds < $fresh_limit
       && ($force_fresh || [sta::worst_slack -max] < $setup_margin_routed || [sta::worst_slack -min] < $hold_margin_routed)} {
    set force_fresh 0
    repair_timing -setup -setup_margin $setup_margin_routed
    repair_hold $hold_margin_routed
    detailed_placement
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    fresh_global_route
    band_route_rounds
    detailed_route {*}$route_options
    save_stage 8_route
    incr fresh_rounds
    if {$fresh_rounds == $fresh_limit} break

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results_dir/8_route_fresh.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results_dir/8_route_fresh.spef
    }
    if {$::port_budgets_routed ne ""} {
        read_sdc $::env(SDC_FILE)
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] [all_inputs -no_clocks]
    }
    puts [format "extracted setup and hold after fresh route %d: %.1f and %.1f ps" \
        $fresh_rounds [sta::worst_slack -max] [sta::worst_slack -min]]
    if {[sta::worst_slack -max] >= $::setup_margin_fresh} break
}

set violations 0
if {[file exists $reports_dir/8_route_drc.rpt]} {
    set channel [open $reports_dir/8_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "detailed route violations: $violations"

# The threshold recovery (9_final, where leakage_margin is set in
# config.tcl) times the routed wires as saved: they are
# extracted once more, after the last save
if {$::leakage_margin ne ""} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results_dir/8_route_final.spef
}
