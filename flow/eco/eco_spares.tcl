# ====================================================================
# eco_spares.tcl   Metal-only change of the routed top on spares
# ====================================================================

source flow/top/top.tcl

set ::clock_tree_built 1
read_libraries
read_tile_views
read_db $::env(ECO_START)
read_constraints
set_layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $routing_adjustment
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------

set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Registers by their RTL name, without escapes and the mapping suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    dict set registers $name $inst
}

proc register_inst {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the start database"
    }
    return [dict get $::registers $name]
}

# Net behind an input port's first cell, its input buffer or, where
# hold repair put one first, a hold buffer
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

set new_nets [dict create]
proc signal_net {signal} {
    lassign [split $signal :] kind name
    switch $kind {
        port { return [port_net $name] }
        qn   { return [[[register_inst $name] findITerm QN] getNet] }
        d    { return [[[register_inst $name] findITerm D] getNet] }
        net {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block eco_$name]
            }
            return [dict get $::new_nets $name]
        }
    }
    error "eco: signal $signal has no known kind"
}

# --------------------------------------------------------------------
# Spares by kind
# --------------------------------------------------------------------

set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[^_]+(_[0-9]+)?_([A-Za-z0-9]+)_[0-9]+$} $name -> row kind]} continue
    dict lappend free $kind $inst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------
# Map each patch cell, in the patch's order, to the nearest free spare
# of its kind, aimed at the centre of the placed cells that it connects
# to and of the patch cells mapped before it that share a net with it
# --------------------------------------------------------------------

set placed_on [dict create]
set net_users [dict create]
foreach {kind name pins} $eco_cells {
    foreach {pin signal} $pins {
        if {[string match net:* $signal]} { dict lappend net_users $signal $name }
    }
}
foreach {register signal} $eco_registers {
    dict lappend net_users $signal register:$register
}

set used {}
set tie_nets {}
set touched [dict create]
set lines {}
foreach {kind name pins} $eco_cells {
    set points {}
    foreach {pin signal} $pins {
        lassign [split $signal :] source key
        switch $source {
            port { lappend points [center [net_driver [port_net $key]]] }
            qn - d { lappend points [center [register_inst $key]] }
            net {
                foreach user [dict get $net_users $signal] {
                    if {[string match register:* $user]} {
                        lappend points [center [register_inst [string range $user 9 end]]]
                    } elseif {[dict exists $placed_on $user]} {
                        lappend points [center [dict get $placed_on $user]]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} { error "eco: cell $name reaches no placed cell" }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

    # Candidates of every kind that gives the function
    if {![dict exists $eco_functions $kind]} { error "eco: function $kind has no spare kind" }
    set best ""
    foreach {choice pin_map} [dict get $eco_functions $kind] {
        if {![dict exists $free $choice]} continue
        foreach spare [dict get $free $choice] {
            lassign [center $spare] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_kind $choice
                set best_map $pin_map
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no free spare $kind for $name" }
    dict set free $best_kind [lsearch -all -inline -not -exact [dict get $free $best_kind] $best]
    dict set placed_on $name $best
    lappend used $best

    # A used spare becomes a logic cell, so its dont_touch goes, and its
    # tie net's for as long as its pins are moved
    $best setDoNotTouch 0
    foreach {pin signal} $pins {
        set targets [dict get $best_map $pin]
        foreach target $targets {
            set iterm [$best findITerm $target]
            if {$iterm eq "NULL"} { error "eco: [$best getName] has no pin $target" }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] $old
                if {[$old isDoNotTouch]} {
                    $old setDoNotTouch 0
                    lappend tie_nets $old
                }
                $iterm disconnect
            }
            set net [signal_net $signal]
            $iterm connect $net
            dict set touched [$net getName] $net
        }
    }
    lappend lines [format "%-16s %-6s %-8s %-26s %7.1f um from its aim" $name $kind $best_kind [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

foreach {register signal} $eco_registers {
    set iterm [[register_inst $register] findITerm D]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    set net [signal_net $signal]
    $iterm connect $net
    dict set touched [$net getName] $net
}

foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch 1
}

# --------------------------------------------------------------------
# Route the touched nets alone
# --------------------------------------------------------------------

global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
write_guides $results_dir/eco.guide
detailed_route -output_drc $reports_dir/eco.drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# What changed
# --------------------------------------------------------------------

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} { incr added; continue }
    if {[dict get $start_places $name] ne [$inst getLocation]} { incr moved }
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} { incr resized }
}
set removed [expr {[dict size $start_places] - ([llength [$block getInsts]] - $added)}]
lappend lines [format "spares used %d, cells added %d, removed %d, moved %d, resized %d, nets rerouted %d" \
    [llength $used] $added $removed $moved $resized [dict size $touched]]
set channel [open $reports_dir/eco_map.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$added || $removed || $moved || $resized} {
    error "eco: the change added, removed, moved or resized a cell"
}

save_stage 9_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results_dir/trf_top.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results_dir/trf_top.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/trf_top.spef
}
report_stage 9_final
