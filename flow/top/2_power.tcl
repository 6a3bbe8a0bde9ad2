# ====================================================================
# 2_power.tcl   Bump-fed grid on M7 to M9 over the tiles
# ====================================================================

source flow/top/top.tcl
read_db $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set die_height [um [[$block getDieArea] yMax]]
set core_x [um [[$block getCoreArea] xMin]]
set core_y [um [[$block getCoreArea] yMin]]
set tile_top 0.0
set tile_bottom $die_height
dict for {index inst} [tile_instances] {
    set tile_top    [expr {max($tile_top, [um [[$inst getBBox] yMax]])}]
    set tile_bottom [expr {min($tile_bottom, [um [[$inst getBBox] yMin]])}]
}

# Offsets are given from the die's corner, and pdngen counts them from
# the core's.
proc straps {grid settings args} {
    lassign $settings layer width pitch spacing offset
    set origin [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" \
                      ? $::core_x : $::core_y}]
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -spacing $spacing \
        -offset [expr {fmod($offset - $origin + $pitch, $pitch)}] {*}$args
}

# --------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------

# Supply pins are the M9 straps, where the bumps land
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# Rails and vertical straps for the top's own cells
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The band straps end at the core, since the pins on the north and south
# edges share their layer.
straps top $band_straps

# M6 runs in pairs, three spread over the rows of the south band and one
# in the middle of the north band, which has room for no more.
lassign $m6_pair layer width spacing
set rows_south [list $core_y [expr {$tile_bottom - $tile_halo_rows * 0.27}]]
set rows_north [list [expr {$tile_top + $tile_halo_rows * 0.27}] [expr {$die_height - $core_y}]]
foreach {rows count} [list $rows_south 3 $rows_north 1] {
    lassign $rows low high
    set pitch [expr {($high - $low) / $count}]
    set first [expr {$low + $pitch / 2.0 - ($width + $spacing) / 2.0}]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset [expr {$first - $core_y}] -number_of_straps $count
}

# Die-wide straps.  Bumps sit every 50 um from the lower-left corner.
# With M8 and M9 pairs every 6.25 um from 1.2 um, both nets run under
# every 16 um pad, the half pads on the die's edges too.
straps top $m7_straps -extend_to_boundary
straps top $m8_straps -extend_to_boundary
straps top $m9_straps -extend_to_boundary

# Cut pitches keep the V6 and V8 arrays to the deck's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------
# Tiles, fed from M7 onto their M6 supply pins
# --------------------------------------------------------------------

define_pdn_grid -name tiles -macro -cells {trf_tile} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $reports_dir/2_power_failed_vias.rpt

check_power_grid -net VDD -error_file $reports_dir/2_power_VDD.rpt
check_power_grid -net VSS -error_file $reports_dir/2_power_VSS.rpt

save_stage 2_power
