# ====================================================================
# 1_floorplan.tcl   Top outline, tile row, rows, taps and pins
# ====================================================================

source flow/top/top.tcl

read_libraries
read_tile_views
read_physical
read_lef $::env(TILE_LEF)
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Outline from the tile abstract
# --------------------------------------------------------------------

set site        [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height  [um [$site getHeight]]
set site_width  [um [$site getWidth]]
set tile_master [[ord::get_db] findMaster trf_tile]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

set tile_rows [expr {round($tile_height / $row_height)}]
if {abs($tile_rows * $row_height - $tile_height) > 0.0005} {
    error "tile height $tile_height um is not a whole number of rows"
}

proc even_rows {height} {
    set rows [expr {int(ceil($height / $::row_height - 1e-6))}]
    return [expr {$rows + $rows % 2}]
}
set south_rows [even_rows $south_band_um]
set north_rows [even_rows $north_band_um]
set channel    [expr {$channel_sites * $site_width}]
set edge       [expr {$edge_sites * $site_width}]

set tile_y     [expr {$south_rows * $row_height}]
set die_width  [expr {2 * $edge + 8 * $tile_width + 7 * $channel}]
set die_height [expr {($south_rows + $north_rows) * $row_height + $tile_height}]

# A fourth bump row would start at 150 um
if {$die_height >= 3 * $bump_pitch_um} {
    error "die height $die_height um reaches the fourth bump row"
}

# The core keeps one row and four sites from the die's edges, so that
# rails and end caps stay inside it.
set core_x [expr {4 * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $row_height [expr {$die_width - $core_x}] [expr {$die_height - $row_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# --------------------------------------------------------------------
# Tiles in one row along the north edge, tile 0 at the west
# --------------------------------------------------------------------

set tile_x [dict create]
dict for {index inst} [tile_instances] {
    set x [expr {$edge + $index * ($tile_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set tile_x $index $x
}

# --------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------

# The halo keeps the rails clear of the tiles' edges and own rails.
# Rows stay in the channels and the end margins, because OpenROAD's
# placement check fails on a core whose rows leave out a span of heights.
set halo_x [expr {$tile_halo_sites * $site_width}]
tapcell -distance $tap_distance_um \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y [expr {$tile_halo_rows * $row_height}]

# Those rows beside the tiles take no cells, because their rails reach
# the grid only through the band straps.  Placed there, a clock buffer
# dropped 1.8% of VSS.  The blockages leave the rows' end caps out.
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set cap      [um [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
set gap_low  [expr {round($tile_y * $dbu)}]
set gap_high [expr {round(($tile_y + $tile_height) * $dbu)}]
set edges    [list [expr {$core_x - $halo_x}]]
dict for {index x} $tile_x {
    lappend edges $x [expr {$x + $tile_width}]
}
lappend edges [expr {$die_width - $core_x + $halo_x}]
foreach {west east} $edges {
    odb::dbBlockage_create $block [expr {round(($west + $halo_x + $cap) * $dbu)}] $gap_low \
        [expr {round(($east - $halo_x - $cap) * $dbu)}] $gap_high
}

# The rows just below the halo take no cells either.  The broadcast
# turns up to the tiles' pins there, and repeaters placed in those rows
# had their M2 pin access collide with it (south band check, 4 edges
# over).  Six rows served the 1.0 tile; the 1.1 tile's views left two
# edges over below them, and seven clear them.  Their taps go too,
# since no cell is left to need them.
set turn_up_low  [expr {round(($tile_y - ($tile_halo_rows + $turn_up_rows) * $row_height) * $dbu)}]
set turn_up_high [expr {round(($tile_y - $tile_halo_rows * $row_height) * $dbu)}]
odb::dbBlockage_create $block [expr {round(($core_x + $cap) * $dbu)}] $turn_up_low \
    [expr {round(($die_width - $core_x - $cap) * $dbu)}] $turn_up_high
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R" || [string match PHY_EDGE* [$inst getName]]} {
        continue
    }
    set y [[$inst getBBox] yMin]
    if {$y >= $turn_up_low && $y < $turn_up_high} {
        odb::dbInst_destroy $inst
    }
}

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

# Chip integration holds the pins of release 1.0, so every signal pin
# is placed where the 1.0 abstract has it (views/reference), rather than
# by the pin placer, whose result follows the floorplan's blockages.
# The 1.0 placement came from edge regions by interface: clock, reset
# and the top's scan at the south centre, the load port to the west and
# the writeback port to the east, each tile's scan pins below it and its
# operands above it, and the phase above the centre.
set reference [open $pin_reference]
set placed 0
foreach line [split [read $reference] \n] {
    if {![regexp {^PIN (\S+) PORT 1 LAYER (\S+) RECT (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
        continue
    }
    if {[$block findBTerm $name] eq "NULL" || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
        continue
    }
    place_pin -pin_name $name -layer $layer -placed_status \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
}
close $reference
set signal_ports [llength [lmap term [$block getBTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}
}]]
if {$placed != $signal_ports} {
    error "placed $placed of $signal_ports signal pins from $pin_reference"
}

# --------------------------------------------------------------------
# Report and save
# --------------------------------------------------------------------

set lines {}
lappend lines [format "die_um            %.3f x %.3f" $die_width $die_height]
lappend lines [format "aspect_ratio      %.2f" [expr {$die_width / $die_height}]]
lappend lines [format "tile_um           %.3f x %.3f" $tile_width $tile_height]
lappend lines [format "tile_y_um         %.3f" $tile_y]
lappend lines [format "channel_um        %.3f" $channel]
lappend lines [format "south_band_um     %.3f" [expr {$south_rows * $row_height}]]
lappend lines [format "north_band_um     %.3f" [expr {$north_rows * $row_height}]]
dict for {index x} $tile_x {
    lappend lines [format "tile_%d_x_um       %.3f" $index $x]
}
set channel_file [open $reports_dir/floorplan.rpt w]
puts $channel_file [join $lines \n]
close $channel_file
puts [join $lines \n]

save_stage 1_floorplan
