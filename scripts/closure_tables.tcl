# ====================================================================
# closure_tables.tcl   The top's register clock paths and its SLVT cells,
#                      flat with the eight tiles, at one corner
# ====================================================================

# Writes two tab-separated files that scripts/closure_tables.py sums up:
#
# CLOSURE_CLOCK_OUT  one line a top register: its group, late rising
#                    arrival at its clock pin, the cells of its clock
#                    path from the port (buffers, gate), the arrival at
#                    the gate's clock pin and at the leaf driver's output
# CLOSURE_VT_OUT     one line a top cell of the threshold named by
#                    CLOSURE_VT (SL): its group by the endpoint of the
#                    worst setup path through its output, that slack,
#                    and its worst hold slack
#
# Inputs as for scripts/hier_clock_report.tcl (HIER_LIBS, HIER_*_NETLIST,
# HIER_*_SPEF, HIER_HOOKS), with the SDC in CLOSURE_SDC.  Anything that
# cannot be read or classified stops the script with FAIL.

set ::env(TIMING_MODE) func
foreach name {HIER_LIBS HIER_TILE_NETLIST HIER_TILE_SPEF HIER_TOP_NETLIST HIER_TOP_SPEF CLOSURE_SDC
              CLOSURE_CLOCK_OUT CLOSURE_VT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach name {HIER_TILE_NETLIST HIER_TILE_SPEF HIER_TOP_NETLIST HIER_TOP_SPEF CLOSURE_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL  missing $::env($name)"
        exit 1
    }
}
set vt [expr {[info exists ::env(CLOSURE_VT)] ? $::env(CLOSURE_VT) : "SL"}]
# CLOSURE_VT_OUT=none leaves the threshold table out (a placed stage's
# estimate, read for its clock paths only)
set vt_table [expr {$::env(CLOSURE_VT_OUT) ne "none"}]

source $::env(HIER_HOOKS)
foreach lib $::env(HIER_LIBS) { read_liberty $lib }
read_verilog $::env(HIER_TILE_NETLIST)
read_verilog $::env(HIER_TOP_NETLIST)
link_design trf_top
time_inputs_one_by_one
set tiles [lsort [lmap cell [get_cells -filter "ref_name == trf_tile"] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
    puts "FAIL  expected 8 trf_tile instances, found [llength $tiles]"
    exit 1
}
read_spef $::env(HIER_TOP_SPEF)
foreach tile $tiles { read_spef -path $tile $::env(HIER_TILE_SPEF) }
# Port budgets count from the top's own register nearest the mean of the
# top's registers, as in the flat timing (scripts/hier_flat_timing.tcl)
proc top_reference {args} {
    set pins {}
    set times {}
    foreach pin [all_registers -rise_clock clk -clock_pins] {
        if {[regexp {^g_tile\[} [get_full_name $pin]]} continue
        lappend pins $pin
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set nearest [lindex [lsort -real -index 0 [lmap pin $pins time $times { list [expr {abs($time - $mean)}] $pin }]] 0 1]
    set ::outside [list -clock clk -reference_pin $nearest]
    set ::port_reference [get_full_name $nearest]
}
trace add variable ::outside write top_reference
set ::clock_tree_built 1
source $::env(CLOSURE_SDC)
if {![info exists port_reference]} {
    puts "FAIL  the SDC set no port reference through the variable outside"
    exit 1
}
puts "port budgets from $port_reference"

# --------------------------------------------------------------------
# Groups of the top's registers, by instance name
# --------------------------------------------------------------------

# The first pattern that matches names the group
set register_groups {
    {entry      {u_buffer.g_entry*}}
    {buffer     {u_buffer.*}}
    {steering   {u_load_port.target_q* u_load_port.broadcast_q* u_writeback_port.target_q*}}
    {load       {u_load_port.*}}
    {writeback  {u_writeback_port.*}}
    {operand    {u_output.op_lane_data* u_output.op_row_data*}}
    {output     {u_output.*}}
    {spare      {spare_*}}
    {other      {*}}
}
proc register_group {name} {
    foreach group $::register_groups {
        foreach pattern [lindex $group 1] {
            if {[string match $pattern $name]} { return [lindex $group 0] }
        }
    }
}

proc own {name} { expr {![regexp {^g_tile\[\d+\]\.u_tile/} $name]} }
proc ref {pin} { get_property [get_cells -of_objects $pin] ref_name }

# Driver of the net on a pin, or {} at a port
proc driver {pin} {
    set net [get_nets -of_objects $pin]
    foreach candidate [get_pins -of_objects $net] {
        if {![get_property $candidate is_hierarchical] && [get_property $candidate direction] eq "output"} {
            return $candidate
        }
    }
    return {}
}

# Clock input of a clock path cell
proc clock_input {out_pin} {
    set cell [get_cells -of_objects $out_pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} { return [get_pins $name/CLK] }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
        puts "FAIL  clock path cell $name ($master) has [llength $inputs] inputs"
        exit 1
    }
    return $inputs
}

# --------------------------------------------------------------------
# Clock paths of the top's registers
# --------------------------------------------------------------------

# Scan chain ends: the flops behind the scan_out ports, through buffers
# and inverters, form a group of their own
set chain_ends {}
foreach port [get_ports scan_out*] {
    set at $port
    for {set depth 0} {$depth < 20} {incr depth} {
        set drv [driver $at]
        if {$drv eq ""} { break }
        set cell [get_cells -of_objects $drv]
        if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            lappend chain_ends [get_full_name $cell]
            break
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { break }
        set at $inputs
    }
}
if {![llength $chain_ends]} {
    puts "FAIL  no scan chain end found behind the scan_out ports"
    exit 1
}
puts "scan chain ends: [llength $chain_ends]"

set registers [lmap pin [all_registers -rise_clock clk -clock_pins] {
    expr {[own [get_full_name $pin]] ? $pin : [continue]}
}]
set channel [open $::env(CLOSURE_CLOCK_OUT) w]
puts $channel [join {register group arrival levels gate gate_clk_arrival leaf_cell leaf_out_arrival path gate_inst leaf_inst} \t]
set count 0
foreach pin $registers {
    set name [get_full_name [get_cells -of_objects $pin]]
    set group [expr {$name in $chain_ends ? "chain end" : [register_group $name]}]
    set arrival [get_property $pin arrival_max_rise]
    set cells {}
    set gate "-"
    set gate_clk "-"
    set leaf_cell "-"
    set leaf_out "-"
    set gate_inst "-"
    set leaf_inst "-"
    set at $pin
    while {[set drv [driver $at]] ne ""} {
        set master [ref $drv]
        if {$leaf_cell eq "-"} {
            set leaf_cell $master
            set leaf_inst [get_full_name [get_cells -of_objects $drv]]
            set leaf_out [format %.1f [get_property $drv arrival_max_rise]]
        }
        set at [clock_input $drv]
        if {[string match ICG* $master]} {
            set gate $master
            set gate_inst [get_full_name [get_cells -of_objects $drv]]
            set gate_clk [format %.1f [get_property $at arrival_max_rise]]
        }
        lappend cells $master
        if {[llength $cells] > 40} {
            puts "FAIL  clock path of $name longer than 40 cells"
            exit 1
        }
    }
    set levels [llength [lmap cell $cells { expr {[string match ICG* $cell] ? [continue] : $cell} }]]
    puts $channel [join [list $name $group [format %.1f $arrival] $levels $gate $gate_clk $leaf_cell $leaf_out \
                             [join [lreverse $cells] ,] $gate_inst $leaf_inst] \t]
    incr count
}
close $channel
puts "clock paths of $count top registers written to $::env(CLOSURE_CLOCK_OUT)"

# --------------------------------------------------------------------
# Cells of one threshold at the top, by the endpoint of their worst path
# --------------------------------------------------------------------

set valid_pins {ld_valid wb_rep_valid wb_new_valid}
proc endpoint_group {pin} {
    set name [get_full_name $pin]
    if {[regexp {^g_tile\[\d+\]\.u_tile/} $name]} {
        # An endpoint inside a tile: group by the tile pin that the path
        # entered through (set by the caller)
        return "tile"
    }
    if {[get_property $pin is_port]} { return "output port" }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} { return "clock gate enable" }
    return "register [register_group $cell]"
}

# Flat, a tile's input pin and the top's net on it are one net, named
# by the top or by the tile's port: the tile port of each top net that
# enters a tile
set tile_port {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        if {[get_property $pin direction] ne "input"} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { continue }
        regexp {/([a-z_]+)(\[\d+\])?$} [get_full_name $pin] -> port
        dict set tile_port [get_full_name $net] $port
    }
}
if {![dict size $tile_port]} {
    puts "FAIL  no tile input pin found on any top net"
    exit 1
}

# The tile pin on a path, from its points' pins and their nets: the last
# point that enters a tile from the top (a path may start in a tile)
proc tile_pin_of {points} {
    set port ""
    set in_top 0
    foreach {pin net} $points {
        set in_tile [regexp {^g_tile\[\d+\]\.u_tile/} $pin]
        if {$in_tile && $in_top} {
            # The net carries the top's name or the tile port's
            if {[dict exists $::tile_port $net]} {
                set port [dict get $::tile_port $net]
            } elseif {![regexp {^g_tile\[\d+\]\.u_tile/([a-z_]+)(\[\d+\])?$} $net -> port]} {
                set port ""
            }
        }
        set in_top [expr {!$in_tile}]
    }
    return $port
}

# Pin names and their nets along a path, read before any other query
proc path_points {path} {
    if {![llength $path]} { return {} }
    set pins {}
    foreach point [get_property $path points] {
        if {![catch {get_property $point pin} pin]} { lappend pins $pin }
    }
    set points {}
    foreach pin $pins { lappend points [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] }
    return $points
}

# The same from the text of the worst path's report: each pin with the
# net that the report names last before it (an input pin's is the net of
# the driver before it)
proc report_points {through} {
    sta::redirect_string_begin
    report_checks -through $through -path_delay max -fields {net input_pins} -group_path_count 1
    set text [sta::redirect_string_end]
    set points {}
    set net ""
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s+-?[\d.]+\s+-?[\d.]+ [\^v] (\S+) \(\S+\)$} $line -> pin]} {
            lappend points $pin $net
        } elseif {[string match "*data arrival time*" $line]} {
            break
        }
    }
    return $points
}

proc worst {paths} {
    set kept {}
    foreach path $paths {
        if {$kept eq "" || [get_property $path slack] < [get_property $kept slack]} { set kept $path }
    }
    return $kept
}

if {!$vt_table} {
    puts "SKIP  threshold table: CLOSURE_VT_OUT is none"
    puts "PASS  clock table written"
    exit 0
}
set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_$vt"]
set channel [open $::env(CLOSURE_VT_OUT) w]
puts $channel [join {cell master group setup_slack hold_slack endpoint} \t]
set count 0
foreach cell $cells {
    set name [get_full_name $cell]
    if {![own $name]} { continue }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
        puts "FAIL  $name has [llength $outputs] outputs"
        exit 1
    }
    # One path a path group comes back, and the worst of them is kept.
    # Each search frees the paths of the one before it, so the setup path
    # is read whole before the hold search.  Some points (a clock's
    # source) have no pin.
    set path [worst [find_timing_paths -through $outputs -path_delay max -group_path_count 1]]
    set points [path_points $path]
    if {![llength $path]} {
        set group "untimed"
        set slack "-"
        set endpoint "-"
    } else {
        set end [get_property $path endpoint]
        set endpoint [get_full_name $end]
        set slack [format %.1f [get_property $path slack]]
        set group [endpoint_group $end]
        if {$group eq "tile"} {
            set port [tile_pin_of $points]
            if {$port eq ""} {
                # Read from the path report where the timer gave the
                # points without their pins
                set points [report_points $outputs]
                set port [tile_pin_of $points]
            }
            if {$port eq ""} {
                puts "FAIL  path through $name ends in a tile at $endpoint without a tile pin on it"
                foreach {pin net} $points { puts "  $pin on $net" }
                exit 1
            }
            set group [expr {$port in $::valid_pins ? "tile valid pin" : "tile data pin $port"}]
        }
    }
    set hold [worst [find_timing_paths -through $outputs -path_delay min -group_path_count 1]]
    set hold_slack [expr {[llength $hold] ? [format %.1f [get_property $hold slack]] : "-"}]
    puts $channel [join [list $name [get_property $cell ref_name] $group $slack $hold_slack $endpoint] \t]
    incr count
}
close $channel
puts "$count top cells of threshold $vt written to $::env(CLOSURE_VT_OUT)"
puts "PASS  closure tables written"
