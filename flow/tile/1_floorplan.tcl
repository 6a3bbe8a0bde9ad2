# ====================================================================
# 1_floorplan.tcl   Tile outline, rows, tracks and pins
# ====================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl

read_libraries
read_physical
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Outline from the cell area
# --------------------------------------------------------------------

# Each flop grows to its scan twin at stage 3, so its twin's area counts
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin     $::env(CORE_MARGIN)

set core_area   [expr {($cell_area + $scan_growth) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set core_sites  [expr {int(ceil($core_area / $core_height / $site_width))}]
# CORE_SITES fixes the width at both grades (flow/tile/config.mk); the
# width that the area gives is reported beside it.  Any die width but
# TILE_DIE_WIDTH_UM, release 1.2's, stops the flow here.
set area_sites  $core_sites
set core_sites  $::env(CORE_SITES)
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
if {abs($die_width - $::env(TILE_DIE_WIDTH_UM)) > 0.0005} {
    error [format "die width %.3f um from %d sites, not the tile outline's %.3f um" \
               $die_width $core_sites $::env(TILE_DIE_WIDTH_UM)]
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

set lines {}
lappend lines [format "synthesized_cell_area_um2  %.1f" $cell_area]
lappend lines [format "scan_growth_um2            %.1f" $scan_growth]
lappend lines [format "core_area_um2              %.1f" [expr {$core_width * $core_height}]]
lappend lines [format "core_um                    %.3f x %.3f" $core_width $core_height]
lappend lines [format "sites_from_area            %d" $area_sites]
lappend lines [format "die_um                     %.3f x %.3f" $die_width $die_height]
lappend lines [format "utilization_pct            %.1f" [expr {100 * ($cell_area + $scan_growth) / ($core_width * $core_height)}]]
set channel [open $reports_dir/floorplan.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

# Bit b of a row is bit j of element e (b = 16e + j).  Both writes keep j,
# so the tile parts into 16 slices by j, and the pins follow that order
# from west to east.  Control, clock and reset pins sit at the centre.
proc slice_bits {first last} {
    set bits {}
    for {set j $first} {$j <= $last} {incr j} {
        for {set e 0} {$e < 8} {incr e} { lappend bits [expr {16 * $e + $j}] }
    }
    return $bits
}

set south_control {
    ld_valid ld_layout ld_row[0] ld_row[1] ld_row[2] ld_row[3] ld_row[4]
    wb_rep_valid wb_rep_layout wb_rep_row[0] wb_rep_row[1] wb_rep_row[2] wb_rep_row[3] wb_rep_row[4]
    rst_n clk scan_en
    wb_new_valid wb_new_layout wb_new_row[0] wb_new_row[1] wb_new_row[2] wb_new_row[3] wb_new_row[4]
}
set north_control {op_lane_valid op_row_valid}

set south {}
set north {}
foreach half {{0 7} {8 15}} {
    foreach b [slice_bits {*}$half] {
        lappend south "ld_data\[$b\]" "wb_rep_data\[$b\]" "wb_new_data\[$b\]"
        lappend north "op_lane_data\[$b\]" "op_row_data\[$b\]"
    }
    if {[lindex $half 0] == 0} {
        lappend south {*}$south_control
        lappend north {*}$north_control
    }
}

# Each chain covers a quarter of the width, from its scan_in pin up the
# west half of that quarter and back down the east half to its scan_out.
set chains $::env(SCAN_CHAINS)
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    foreach {name share} [list scan_out 0.75 scan_in 0.25] {
        set at [expr {int(round(($chain + $share) / $chains * [llength $south]))}]
        set south [linsert $south $at "$name\[$chain\]"]
    }
}

# Spread one edge's pins evenly, alternating over the pin layers, each
# pin on a free track with at least one free track beside it
proc place_edge {names y} {
    global block dbu margin die_width
    set layers $::env(IO_PIN_LAYERS)
    foreach layer $layers {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        dict set tracks $layer [lmap x [$grid getGridX] { expr {double($x) / $dbu} }]
        dict set last $layer -2
    }
    set step [expr {($die_width - 2 * $margin) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set xs [dict get $tracks $layer]
        set x [expr {$margin + ($index + 0.5) * $step}]
        set track [lsearch -real -sorted -bisect $xs $x]
        if {$track < [llength $xs] - 1 && [lindex $xs $track+1] - $x < $x - [lindex $xs $track]} {
            incr track
        }
        set track [expr {max($track, [dict get $last $layer] + 2)}]
        if {$track >= [llength $xs]} { error "no track left for pin $name on $layer" }
        place_pin -pin_name $name -layer $layer -location [list [lindex $xs $track] $y] -force_to_die_boundary
        dict set last $layer $track
        incr index
    }
}
place_edge $south 0
place_edge $north $die_height

# Every signal port must have a place on one of the two edges
set placed [concat $south $north]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no place in the floorplan" }
}

save_stage 1_floorplan
