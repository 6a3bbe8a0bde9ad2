# ====================================================================
# handoff_compare.tcl   Flat port timing of the top at one corner
# ====================================================================

# The figures are those that a Liberty view of the top holds: port
# delays of zero against the ideal clock edge at clk, no input drivers
# or transitions, no clock uncertainty, and one load on every output.
set corner $::env(COMPARE_CORNER)
set_thread_count $::env(THREADS)

# --------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------

# With no LEF read, the netlists link from Liberty alone and keep the
# tile instances' hierarchy, which read_spef -path needs
foreach lib $::env(LIB_FILES_[string toupper $corner]) { read_liberty $lib }
read_verilog $::env(COMPARE_TILE_NETLIST)
read_verilog $::env(COMPARE_TOP_NETLIST)
link_design trf_top

set tiles [lmap cell [get_cells -filter "ref_name == trf_tile"] { get_full_name $cell }]
if {[llength $tiles] != 8} {
    puts "FAIL  expected 8 trf_tile instances linked to the tile netlist, found [llength $tiles]"
    exit 1
}

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# The view's constraints without their port budgets, which a Liberty
# view leaves out too
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::compare_$command
    proc ::$command {args} {}
}
set ::clock_tree_built 1
try {
    read_sdc constraints/trf_top_view.sdc
} finally {
    foreach command {set_input_delay set_output_delay} {
        rename ::$command {}
        rename ::compare_$command ::$command
    }
}

set_clock_uncertainty 0 [get_clocks clk]
set_input_transition 0 [all_inputs]
set_load $::env(COMPARE_LOAD_FF) [all_outputs]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Parasitics after the loads, which a session times wrongly until the
# files are read again
read_spef $::env(COMPARE_TOP_SPEF)
foreach tile $tiles { read_spef -path $tile $::env(COMPARE_TILE_SPEF) }

source scripts/annotation_check.tcl
check_annotation

# --------------------------------------------------------------------
# Port figures
# --------------------------------------------------------------------

# Setup and hold of an input as the Liberty view counts them
#   setup = data delay + library setup - capture clock latency = period - slack
#   hold  = capture clock latency + library hold - data delay  = -slack
# and an output's delay as its arrival after the clock edge at clk
set period [get_property [get_clocks clk] period]
set lines [list "corner,port,check,edge,flat_ps"]

proc first_path {args} {
    set paths [find_timing_paths {*}$args]
    return [expr {[llength $paths] ? [lindex $paths 0] : ""}]
}

foreach port $::env(COMPARE_INPUTS) {
    if {![llength [get_ports -quiet $port]]} {
        puts "FAIL  no input port $port"
        exit 1
    }
    foreach edge {rise fall} {
        set path [first_path -${edge}_from [get_ports $port] -path_delay max]
        set setup [expr {$path eq "" ? "none" : [format %.3f [expr {$period - [get_property $path slack]}]]}]
        set path [first_path -${edge}_from [get_ports $port] -path_delay min]
        set hold [expr {$path eq "" ? "none" : [format %.3f [expr {-[get_property $path slack]}]]}]
        lappend lines "$corner,$port,setup,$edge,$setup" "$corner,$port,hold,$edge,$hold"
    }
}

foreach port $::env(COMPARE_OUTPUTS) {
    if {![llength [get_ports -quiet $port]]} {
        puts "FAIL  no output port $port"
        exit 1
    }
    foreach edge {rise fall} {
        foreach side {max min} {
            set path [first_path -${edge}_to [get_ports $port] -path_delay $side]
            set delay [expr {$path eq "" ? "none" : [format %.3f [get_property $path arrival]]}]
            lappend lines "$corner,$port,${side}_delay,$edge,$delay"
        }
    }
}

set channel [open $::env(COMPARE_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "flat $corner: [expr {[llength $lines] - 1}] figures in $::env(COMPARE_OUT)"
