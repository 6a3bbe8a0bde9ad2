# ====================================================================
# scan.tcl   Scan flop swap and chain stitching by location
# ====================================================================

# The scan twin of a plain flop, or empty if it has none
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        return "SDFH${size}_ASAP7_75t_$vt"
    }
    return ""
}

# --------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------

# Replaces every plain flop by its scan twin under the same name, with
# D, CLK and QN kept and SE on the scan enable net.  SI stays open until
# the chains are stitched.
proc swap_scan_flops {scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    global_connect
    return $swapped
}

# --------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops along bands of the given height, alternating in x, going
# up (1) or down (-1)
proc serpentine {flops band direction} {
    set rows {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        dict lappend rows [expr {$y / $band}] [list $x $flop]
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$direction < 0} { set bands [lreverse $bands] }
    set order {}
    set eastward 1
    foreach key $bands {
        set sorted [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} { set sorted [lreverse $sorted] }
        foreach pair $sorted { lappend order [lindex $pair 1] }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Removes a constant driver that was left without loads
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} return
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The instance that clocks a flop: its clock gate or leaf buffer, or
# the flop itself where the clock comes straight from a port
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
        }
    }
    return [$inst getName]
}

proc group_center {members} {
    set x 0
    set y 0
    foreach inst $members {
        lassign [inst_center $inst] ix iy
        incr x $ix
        incr y $iy
    }
    set count [llength $members]
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Members of one group from the one nearest the given point, each next
# the nearest left
proc nearest_path {members start} {
    set left {}
    foreach inst $members { lappend left [list $inst {*}[inst_center $inst]] }
    lassign $start px py
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst px py
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# Groups along bands of the given height by their centres, alternating
# in x, going up (1) or down (-1).  Groups are lists {x y members}.
proc serpentine_groups {groups band direction} {
    set rows {}
    foreach group $groups {
        dict lappend rows [expr {[lindex $group 1] / $band}] $group
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$direction < 0} { set bands [lreverse $bands] }
    set order {}
    set eastward 1
    foreach key $bands {
        set sorted [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Splits the scan flops into equal chains by x, each going up its west
# half and down its east half, and joins them from scan_in[i] to
# scan_out[i].  The flops of one clock gate or leaf buffer stay together
# in one run, so that most hops launch and capture on one clock net and
# need no hold padding.  Returns the chains as lists of instance names.
proc stitch_scan_chains {chains band_um} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set band  [expr {int($band_um * $dbu)}]

    set members [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend members [clock_driver $inst] $inst
        }
    }
    set groups {}
    set total 0
    dict for {driver insts} $members {
        lappend groups [list {*}[group_center $insts] $insts]
        incr total [llength $insts]
    }
    set groups [lsort -integer -index 0 $groups]

    # Whole groups to each chain, up to its share of the flops
    set strips {}
    set strip {}
    set count 0
    set chain 0
    foreach group $groups {
        lappend strip $group
        incr count [llength [lindex $group 2]]
        if {$chain < $chains - 1 && $count >= ($chain + 1) * $total / $chains} {
            lappend strips $strip
            set strip {}
            incr chain
        }
    }
    lappend strips $strip

    # Where SCAN_END_GROUP is set (the 1.15 GHz grade), each chain ends
    # with the run nearest its scan_out pin whose clock driver matches it,
    # the input registers, whose gates open in reset, so that scan_out is
    # known after reset while the banks' contents are not.  A run may move
    # to another strip's chain for that.
    set ends {}
    if {[info exists ::env(SCAN_END_GROUP)] && $::env(SCAN_END_GROUP) ne ""} {
        for {set chain 0} {$chain < $chains} {incr chain} {
            set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set best {}
            set best_distance -1
            for {set index 0} {$index < $chains} {incr index} {
                set position 0
                foreach group [lindex $strips $index] {
                    if {[string match $::env(SCAN_END_GROUP) [clock_driver [lindex $group 2 0]]]} {
                        set distance [expr {abs([lindex $group 0] - $px) + abs([lindex $group 1] - $py)}]
                        if {$best_distance < 0 || $distance < $best_distance} {
                            set best [list $index $position]
                            set best_distance $distance
                        }
                    }
                    incr position
                }
            }
            if {$best eq ""} { error "no run driven by $::env(SCAN_END_GROUP) is left for chain $chain" }
            lassign $best index position
            lappend ends [lindex $strips $index $position]
            lset strips $index [lreplace [lindex $strips $index] $position $position]
        }
    }

    set result {}
    set chain 0
    foreach strip $strips {
        set half 0
        set west {}
        set east {}
        set strip_total 0
        foreach group $strip { incr strip_total [llength [lindex $group 2]] }
        foreach group $strip {
            if {$half < $strip_total / 2} { lappend west $group } else { lappend east $group }
            incr half [llength [lindex $group 2]]
        }
        set order {}
        set here [list [lindex [lindex $strip 0] 0] 0]
        set runs [concat [serpentine_groups $west $band 1] [serpentine_groups $east $band -1]]
        if {[llength $ends]} { lappend runs [lindex $ends $chain] }

        foreach group $runs {
            set path [nearest_path [lindex $group 2] $here]
            lappend order {*}$path
            set here [inst_center [lindex $path end]]
        }

        set in_term [$block findBTerm "scan_in\[$chain\]"]
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_term connect $previous
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }

        set out_term [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        remove_unloaded $old_net

        lappend result [lmap inst $order { $inst getName }]
        incr chain
    }
    return $result
}
