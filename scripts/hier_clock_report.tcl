# ====================================================================
# hier_clock_report.tcl   Clock insertion delay and skew of one level
# ====================================================================

# Insertion delay is the late rising arrival at a sink's clock pin, and
# skew is the spread of it over a group.  The spread from the earliest
# early arrival to the latest late one is listed as skew with OCV.
set level    $::env(HIER_LEVEL)
set corner   $::env(HIER_CORNER)
set limit    $::env(HIER_MAX_SKEW_PS)
set out_file $::env(HIER_REPORT)
set ::env(TIMING_MODE) func

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

# Dates of the inputs as they are read
proc dated {path} { format "%s (%s UTC)" $path [clock format [file mtime $path] -format "%Y-%m-%d %H:%M" -gmt 1] }
foreach name {HIER_TOP_NETLIST HIER_TOP_SPEF HIER_TILE_NETLIST HIER_TILE_SPEF} {
    if {[info exists ::env($name)] && [file exists $::env($name)]} { set input($name) [dated $::env($name)] }
}

# Options of the timer, set in tools/timer_hooks.tcl
source $::env(HIER_HOOKS)

foreach lib $::env(HIER_LIBS) { read_liberty $lib }
read_verilog $::env(HIER_TILE_NETLIST)
if {$level eq "tile"} {
    link_design trf_tile
    read_spef $::env(HIER_TILE_SPEF)
    set tiles {}
} else {
    read_verilog $::env(HIER_TOP_NETLIST)
    link_design trf_top
    read_spef $::env(HIER_TOP_SPEF)
    set tiles [lsort [lmap cell [get_cells -filter "ref_name == trf_tile"] { get_full_name $cell }]]
    if {[llength $tiles] != 8} {
        puts "FAIL  expected 8 trf_tile instances, found [llength $tiles]"
        exit 1
    }
    foreach tile $tiles { read_spef -path $tile $::env(HIER_TILE_SPEF) }
}
time_inputs_one_by_one

set ::clock_tree_built 1
read_sdc constraints/$::env(HIER_DESIGN).sdc

# --------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------

proc late  {pin} { get_property $pin arrival_max_rise }
proc early {pin} { get_property $pin arrival_min_rise }

set registers   [all_registers -rise_clock clk -clock_pins]
set clock_gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]

# Arrival at the first clock load of a net
proc pin_arrival {net} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        puts "FAIL  no clock load on $net"
        exit 1
    }
    tcl::mathfunc::min {*}[lmap pin $loads { late $pin }]
}

# Sinks under one tile, or with an empty prefix those of the top's own logic
proc pick {pins prefix} {
    set picked {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set own [expr {![regexp {^g_tile\[\d+\]\.u_tile/} $name]}]
        if {($prefix eq "" && $own) || ($prefix ne "" && [string first "$prefix/" $name] == 0)} {
            lappend picked $pin
        }
    }
    return $picked
}

proc figures {pins} {
    if {![llength $pins]} { return {} }
    set lates  [lmap pin $pins { late $pin }]
    set earlys [lmap pin $pins { early $pin }]
    set low  [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    dict create count [llength $pins] min $low max $high \
        mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
        skew [expr {$high - $low}] ocv [expr {$high - [tcl::mathfunc::min {*}$earlys]}]
}

set lines {}
proc line {text} { lappend ::lines $text }
proc row {name figures} {
    if {![dict size $figures]} {
        line [format "%-30s %6s" $name 0]
        return
    }
    line [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $name \
        {*}[lmap key {count min mean max skew ocv} { dict get $figures $key }]]
}

line "Clock insertion delay and skew of $::env(HIER_DESIGN), corner $corner (ps)"
line ""
if {$level eq "top"} {
    line "top    $input(HIER_TOP_NETLIST)"
    line "       $input(HIER_TOP_SPEF)"
}
line "tile   $input(HIER_TILE_NETLIST)"
line "       $input(HIER_TILE_SPEF)"
line ""
line [format "%-30s %6s %8s %8s %8s %8s %10s" Sinks Count Min Mean Max Skew "With OCV"]

set judged {}
if {$level eq "tile"} {
    set all [figures $registers]
    row "registers"   $all
    row "clock gates" [figures $clock_gates]
    lappend judged "tile registers" $all

    # The port's arrival holds the driving cell that the SDC sets, so the
    # top compares insertion from the first clock load.
    set first_load [pin_arrival clk]
    line ""
    line [format "Arrival at the first clock load %.1f ps, mean insertion from it %.1f ps" \
        $first_load [expr {[dict get $all mean] - $first_load}]]
    set channel [open $::env(HIER_SUMMARY) w]
    puts $channel [list mean [expr {[dict get $all mean] - $first_load}]]
    close $channel
} else {
    set own [figures [pick $registers ""]]
    row "top registers"   $own
    row "top clock gates" [figures [pick $clock_gates ""]]
    foreach tile $tiles {
        row "$tile registers" [figures [pick $registers $tile]]
    }
    set all [figures $registers]
    row "all registers, flat" $all
    # The flat spread is reported, not judged. The tiles' registers are
    # clocked after the top's on purpose, for hold at the tile pins, and
    # the paths between the levels are judged by the flat timing.
    lappend judged "top registers" $own

    # Tile clock pins
    set standalone {}
    if {[info exists ::env(HIER_TILE_SUMMARY)] && [file exists $::env(HIER_TILE_SUMMARY)]} {
        set channel [open $::env(HIER_TILE_SUMMARY)]
        set standalone [read $channel]
        close $channel
    }
    line ""
    line "Tile clock pins against the tile's own insertion delay (ps)"
    line [format "%-18s %8s %10s %10s %10s %10s" Tile "Pin" "In tile" "Alone" "Difference" "Top skew"]
    foreach tile $tiles {
        set tile_mean   [dict get [figures [pick $registers $tile]] mean]
        set pin_arrival [pin_arrival $tile/clk]
        set inside      [expr {$tile_mean - $pin_arrival}]
        set alone       [expr {[dict size $standalone] ? [format %.1f [dict get $standalone mean]] : "-"}]
        set difference  [expr {$alone eq "-" ? "-" : [format %.1f [expr {$inside - $alone}]]}]
        set top_skew    [expr {[dict get $own mean] - $tile_mean}]
        line [format "%-18s %8.1f %10.1f %10s %10s %10.1f" $tile $pin_arrival $inside $alone $difference $top_skew]
    }
    line ""
    line "Pin is the arrival at the tile's first clock load, In tile the mean of its"
    line "registers less that, Alone the same for the tile timed by itself, and Top"
    line "skew the mean of the top's registers less the mean of the tile's."
}

# --------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------

# A miss whose key stands in the project's pending list (HIER_PENDING) as
# hier-clock:GRADE-LEVEL-CORNER is printed as OPEN and does not fail; a
# row whose level passes fails, so that it is removed.
set pending 0
set grade [expr {[info exists ::env(TRF_GRADE)] ? $::env(TRF_GRADE) : "1g0"}]
set key "hier-clock:$grade-$level-$corner"
if {[info exists ::env(HIER_PENDING)] && $::env(HIER_PENDING) ne ""} {
    set channel [open $::env(HIER_PENDING)]
    foreach row [split [read $channel] \n] {
        if {[lindex $row 0] eq $key} { set pending 1 }
    }
    close $channel
}

set failed 0
line ""
foreach {name figures} $judged {
    set skew [dict get $figures skew]
    set over [expr {$skew > $limit}]
    set open [expr {$over && $pending && $name eq "$level registers"}]
    set failed [expr {$failed || ($over && !$open)}]
    set verdict [expr {$open ? "OPEN" : $over ? "FAIL" : "PASS"}]
    set note [expr {$open ? " (signoff/pending $key)" : ""}]
    line [format "%s  %s %s skew %.1f ps (limit %s ps)%s" $verdict $name $corner $skew $limit $note]
}
if {$pending && !$failed && [lsearch -glob $lines "OPEN  *"] < 0} {
    line "FAIL  signoff/pending row $key names no miss; remove it"
    set failed 1
}

set text [join $lines \n]
puts $text
set channel [open $out_file w]
puts $channel $text
close $channel
exit $failed
