# ====================================================================
# spares.tcl   Spare cell clusters with tied inputs
# ====================================================================

# Spare gates and flops are placed in clusters at the points of a grid
# that each level derives from its data flow.  Every input of a cluster
# is tied low by the cluster's own tie cell and every output is left
# open, so that a later metal-only change can take any of them.  Spare
# flops are clocked from the root clock net, so that they are sinks of
# the tree that is built after them, and stay out of the scan chains.

set spare_tie_cell TIELOx1_ASAP7_75t_R

# Lower-left corner of the row and site nearest to a point
proc spare_site {x y} {
    set best ""
    set best_distance ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no row under the spare point ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
    }
    set site_width [[$best getSite] getWidth]
    set origin [[$best getBBox] xMin]
    set column [expr {int(($x - $origin) / $site_width)}]
    return [list [expr {$origin + $column * $site_width}] [[$best getBBox] yMin] $site_width]
}

# One cluster centred on (x, y) in DBU.  kit is a list of master and
# count pairs.  Cells are laid side by side in rows of about row_width
# sites, which detailed placement then legalizes with the rest.
proc insert_spare_cluster {name x y kit clock_net {group ""} {row_width 64}} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set masters {}
    foreach {master_name count} [concat [list $::spare_tie_cell 1] $kit] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name not found"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
        }
    }

    # Rows of the cluster, centred on the point
    lassign [spare_site $x $y] row_x row_y site_width
    set row_height [[lindex $masters 0] getHeight]
    set total 0
    foreach master $masters { incr total [$master getWidth] }
    set row_count [expr {max(1, int(ceil(double($total) / ($row_width * $site_width))))}]
    set start_x [expr {$row_x - ($row_width * $site_width) / 2}]
    set cursor_x $start_x
    set cursor_y [expr {$row_y - ($row_count / 2) * $row_height}]

    set tie_net [odb::dbNet_create $block ${name}_low]
    set cells {}
    set position 0
    foreach master $masters {
        set kind [lindex [split [$master getName] _] 0]
        if {$position == 0} {
            set cell_name ${name}_tie
        } else {
            set cell_name [format "%s_%s_%d" $name $kind $position]
        }
        set cell [odb::dbInst_create $block $master $cell_name]
        if {$group ne ""} {
            $group addInst $cell
        }
        foreach iterm [$cell getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$position == 0} {
                if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {[$iterm isClocked]} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
        }
        if {$cursor_x + [$master getWidth] > $start_x + $row_width * $site_width} {
            set cursor_x $start_x
            set cursor_y [expr {$cursor_y + $row_height}]
        }
        $cell setLocation $cursor_x $cursor_y
        $cell setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + [$master getWidth]}]
        lappend cells $cell
        incr position
    }

    # Kept from optimization; flops stay free, since the tree builder
    # stops on a flop that it may not touch
    foreach cell $cells {
        if {![[$cell getMaster] isSequential]} {
            set_dont_touch [get_cells [$cell getName]]
        }
    }
    set_dont_touch [get_nets [$tie_net getName]]
    return $cells
}

# Plan file that the spare check reads: one line per cluster, then the
# design distance
proc write_spare_plan {file clusters kit max_distance_um} {
    set channel [open $file w]
    puts $channel "max_distance_um $max_distance_um"
    puts $channel "kit [join [concat $::spare_tie_cell 1 $kit] { }]"
    foreach cluster $clusters {
        lassign $cluster name x y
        puts $channel [format "cluster %s %.3f %.3f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    close $channel
}
