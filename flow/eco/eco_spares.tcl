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
foreach list {eco_cells eco_registers eco_moves eco_pin_moves eco_next_state_cells eco_path_cells} { set $list {} }
source $::env(ECO_PATCH)
read_spef -corner slow $::env(ECO_START_SPEF)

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

# Cell that drives a register's D pin
proc next_state_cell {name} {
    set net [[[register_inst $name] findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: the D pin of $name has no driving cell"
}

proc next_state_input {name pin} {
    set iterm [[next_state_cell $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: the cell before $name has no connected pin $pin"
    }
    return [$iterm getNet]
}

# Of a net and its copies behind buffers, the one with the most setup
# slack in the start layout, so that a new load there slows no critical
# path.  Slacks are read once, before any change.
proc driver_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
            return [get_property $pin slack_max]
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc slackest_copy {net} {
    if {[dict exists $::copies [$net getName]]} { return [dict get $::copies [$net getName]] }
    set best $net
    set best_slack [driver_slack $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set copy [$output getNet]
                lappend queue $copy
                set slack [driver_slack $copy]
                if {$slack > $best_slack} {
                    set best $copy
                    set best_slack $slack
                }
            }
        }
    }
    dict set ::copies [$net getName] $best
    return $best
}
set copies [dict create]
set via_nets [dict create]

# Net at the end of a port's chain of single buffers
proc port_end_net {name} {
    set net [[port_bterm $name] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { return $net }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $net }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
}

proc port_bterm {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    return $bterm
}

proc port_point {name} {
    set box [[port_bterm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A pin reached from a register's D pin: REGISTER/PIN/.../PIN follows
# each pin but the last to the cell that drives it, and names the last
# pin of the cell reached
proc path_pin {path} {
    set pins [lassign [split $path /] register]
    set inst [next_state_cell $register]
    foreach pin [lrange $pins 0 end-1] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no connected pin $pin on the way $path" }
        set inst ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set inst [$other getInst] }
        }
        if {$inst eq ""} { error "eco: pin $pin on the way $path has no driving cell" }
    }
    set iterm [$inst findITerm [lindex $pins end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no connected pin at the end of $path" }
    return $iterm
}

set new_nets [dict create]
proc signal_net {signal} {
    lassign [split $signal :] kind name pin
    switch $kind {
        port { return [port_net $name] }
        pin  { return [[port_bterm $name] getNet] }
        portend { return [port_end_net $name] }
        inpin {
            lassign [split $name /] cell cell_pin
            set inst [$::block findInst $cell]
            if {$inst eq "NULL" || [$inst findITerm $cell_pin] eq "NULL"} { error "eco: no pin $name" }
            return [[$inst findITerm $cell_pin] getNet]
        }
        qn   { return [[[register_inst $name] findITerm QN] getNet] }
        qncopy { return [slackest_copy [[[register_inst $name] findITerm QN] getNet]] }
        d    { return [[[register_inst $name] findITerm D] getNet] }
        din  { return [next_state_input $name $pin] }
        via  {
            if {![dict exists $::via_nets $name]} { dict set ::via_nets $name [[path_pin $name] getNet] }
            return [dict get $::via_nets $name]
        }
        net {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block eco_$name]
            }
            return [dict get $::new_nets $name]
        }
    }
    error "eco: signal $signal has no known kind"
}

# The patch names the cell before a register by its pins, so the kind of
# that cell is checked first: the polarity of its inputs follows from it
foreach {register pattern} $eco_next_state_cells {
    set master [[[next_state_cell $register] getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco: the cell before $register is $master, not $pattern"
    }
}
foreach {path pattern} $eco_path_cells {
    set master [[[[path_pin $path] getInst] getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco: the cell at $path is $master, not $pattern"
    }
}

# Copies are chosen on the start layout's timing, before any change
foreach {kind name pins} $eco_cells {
    foreach {pin signal} $pins {
        if {[string match qncopy:* $signal]} { signal_net $signal }
    }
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

# Loads that a moved net hands over: every input but scan inputs, which
# keep the chains as they are, and the patch's own cells
proc moved_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^spare_} [$inst getName]]} continue
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {SI SE}} continue
        lappend loads $iterm
    }
    return $loads
}

set placed_on [dict create]
set net_users [dict create]
foreach {kind name pins} $eco_cells {
    foreach {pin signal} $pins {
        if {$pin ne "aim" && [string match net:* $signal]} { dict lappend net_users $signal $name }
    }
}
foreach {register signal} $eco_registers {
    dict lappend net_users $signal register:$register
}
foreach {source signal} $eco_moves {
    dict lappend net_users $signal moved:$source
}

set used {}
set tie_nets {}
set touched [dict create]
set lines {}
foreach {kind name pins} $eco_cells {
    set points {}
    set aims {}
    foreach {pin signal} $pins {
        lassign [split $signal :] source key
        if {$pin eq "aim"} {
            if {$source eq "pin"} {
                lappend aims [port_point $key]
            } elseif {$source eq "at"} {
                lassign [split $key /] x y
                lappend aims [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
            } elseif {$source eq "cell"} {
                set inst [$::block findInst $key]
                if {$inst eq "NULL"} { error "eco: no cell $key to aim at" }
                lappend aims [center $inst]
            } else {
                lappend aims [center [register_inst $key]]
            }
            continue
        }
        switch $source {
            port { lappend points [center [net_driver [port_net $key]]] }
            pin  { lappend points [port_point $key] }
            portend - inpin { lappend points [center [net_driver [signal_net $signal]]] }
            qn - d { lappend points [center [register_inst $key]] }
            qncopy { lappend points [center [net_driver [signal_net $signal]]] }
            din    { lappend points [center [next_state_cell [lindex [split $signal :] 1]]] }
            via    { lappend points [center [[path_pin $key] getInst]] }
            net {
                foreach user [dict get $net_users $signal] {
                    if {[string match register:* $user]} {
                        lappend points [center [register_inst [string range $user 9 end]]]
                    } elseif {[string match moved:* $user]} {
                        foreach load [moved_loads [signal_net [string range $user 6 end]]] {
                            lappend points [center [$load getInst]]
                        }
                    } elseif {[dict exists $placed_on $user]} {
                        lappend points [center [dict get $placed_on $user]]
                    }
                }
            }
        }
    }
    # A cell that the patch aims is placed by its aims alone
    if {[llength $aims] > 0} { set points $aims }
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
        if {$pin eq "aim"} continue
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

# Loads of existing nets that move onto the patch's nets.  They are
# collected before any move, since a patch net can feed a moved net.
set moves {}
foreach {source signal} $eco_moves {
    lappend moves [signal_net $source] [moved_loads [signal_net $source]] [signal_net $signal]
}
foreach {old loads net} $moves {
    if {[llength $loads] == 0} { error "eco: net [$old getName] has no load to move" }
    dict set touched [$old getName] $old
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    dict set touched [$net getName] $net
    lappend lines [format "%-16s moved %d loads from %s" [$net getName] [llength $loads] [$old getName]]
}

# Single pins that move onto the patch's nets
foreach {path signal} $eco_pin_moves {
    set iterm [path_pin $path]
    set old [$iterm getNet]
    set net [signal_net $signal]
    dict set touched [$old getName] $old
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
    lappend lines [format "%-16s takes pin %s/%s from %s" [$net getName] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$old getName]]
}

foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch 1
}

# --------------------------------------------------------------------
# Route the touched nets alone
# --------------------------------------------------------------------

# The 1.2 guides, which the incremental route keeps for every net that
# the change does not touch
global_route -start_incremental
write_guides $results_dir/start.guide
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
