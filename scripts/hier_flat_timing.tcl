# ====================================================================
# hier_flat_timing.tcl   Flat timing of the top and eight tile netlists
# ====================================================================

# One corner a session: with several loaded, a clock's latency mixes the
# corners.  The report goes to stdout and to HIER_REPORT.
set corner   $::env(HIER_CORNER)
set mode     $::env(TIMING_MODE)
set out_file $::env(HIER_REPORT)

# --------------------------------------------------------------------
# Netlists and parasitics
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
read_verilog $::env(HIER_TOP_NETLIST)
link_design trf_top
time_inputs_one_by_one

set tiles [lsort [lmap cell [get_cells -filter "ref_name == trf_tile"] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
    puts "FAIL  expected 8 trf_tile instances linked to the tile netlist, found [llength $tiles]"
    exit 1
}

read_spef $::env(HIER_TOP_SPEF)
foreach tile $tiles { read_spef -path $tile $::env(HIER_TILE_SPEF) }

source scripts/annotation_check.tcl
check_annotation

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# HIER_PERIOD_PS replaces the period that the SDC sets.  It exists to
# see the check fail, and is never set for sign-off.
set period_note ""
if {[info exists ::env(HIER_PERIOD_PS)] && $::env(HIER_PERIOD_PS) ne ""} {
    rename ::create_clock ::sdc_create_clock
    proc ::create_clock {args} {
        set at [lsearch -exact $args -period]
        lset args [expr {$at + 1}] $::env(HIER_PERIOD_PS)
        uplevel 1 [list ::sdc_create_clock {*}$args]
    }
    set period_note "  (period set by HIER_PERIOD_PS)"
}

# The SDC counts the port budgets from the register nearest the mean
# clock arrival.  Flat, that mean would take in the tiles' registers,
# which the top's own sign-off does not see, so the reference is moved
# to the top's own register nearest the mean of the top's registers.
proc top_reference {args} {
    set pins {}
    set times {}
    foreach pin [all_registers -rise_clock clk -clock_pins] {
        if {[regexp {^g_tile\[} [get_full_name $pin]]} continue
        lappend pins $pin
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [lindex [lsort -real -index 0 [lmap pin $pins time $times { list [expr {abs($time - $mean)}] $pin $time }]] 0] \
        off nearest time
    set ::outside [list -clock clk -reference_pin $nearest]
    set ::port_reference [format "%s, %.1f ps against the mean of %d registers, %.1f ps" \
        [get_full_name $nearest] $time [llength $pins] $mean]
}
trace add variable ::outside write top_reference

# Sourced at the top level, as sign-off does, so that the trace sees it
set ::clock_tree_built 1
source constraints/trf_top.sdc
if {![info exists port_reference]} {
    puts "FAIL  the SDC set no port reference through the variable outside"
    exit 1
}
set period [expr {[[lindex [all_clocks] 0] period] * 1e12}]

# --------------------------------------------------------------------
# Path reading
# --------------------------------------------------------------------

# Worst paths of a group as dictionaries, read from the timer's
# clock-expanded report.  Times are in ps.
proc worst_paths {side count args} {
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pin} -digits 2 {*}$args
    set text [sta::redirect_string_end]
    set paths {}
    foreach chunk [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        lappend paths [read_path $chunk]
    }
    return $paths
}

proc read_path {text} {
    set path [dict create points {} capture {} slack {} setup 0.0 crpr 0.0 uncertainty 0.0]
    regexp {^\s*(\S+)} $text -> start
    regexp {Endpoint:\s*(\S+)} $text -> end
    dict set path start $start
    dict set path end $end
    # Ports are those whose point the report calls an input or output port
    dict set path start_port [regexp {^\s*\S+\s+\((input|output) port} $text]
    dict set path end_port [regexp {Endpoint:\s*\S+\s+\((input|output) port} $text]
    set section launch
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} {
            if {$section eq "capture"} continue
            set section capture
            dict set path arrival [lindex $line 0]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
            dict lappend path [expr {$section eq "launch" ? "points" : "capture"}] [list $pin $time]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay]} {
            dict set path uncertainty [expr {abs($delay)}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set path crpr $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> delay]} {
            dict set path setup [expr {-$delay}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
            dict set path slack $slack
        }
    }
    return $path
}

# Clock arrival at a register, the first pin of the instance on the path.
# Start and end points of register paths are named by their instance.
proc clock_arrival {points instance offset} {
    foreach point $points {
        if {[string first "$instance/" [lindex $point 0]] == 0} {
            return [expr {[lindex $point 1] - $offset}]
        }
    }
    return ""
}

# Setup budget terms of a path that crosses one tile edge.  The edge is
# taken at the first cell pin past it, so the wire across the edge counts
# to the driving side.
proc budget_split {path direction} {
    global period
    set points [dict get $path points]
    set start [dict get $path start]
    set launch [clock_arrival $points $start 0.0]
    set capture [clock_arrival [dict get $path capture] [dict get $path end] $period]
    if {$launch eq "" || $capture eq ""} { return {} }

    set crossing ""
    set data 0
    foreach point $points {
        set pin [lindex $point 0]
        if {!$data} {
            set data [expr {[string first "$start/" $pin] == 0}]
            continue
        }
        set in_tile [regexp {^g_tile\[\d+\]\.u_tile/} $pin]
        if {($direction eq "in" && $in_tile) || ($direction eq "out" && !$in_tile)} {
            set crossing [lindex $point 1]
            break
        }
    }
    if {$crossing eq ""} { return {} }

    set driving   [expr {$crossing - $launch}]
    set receiving [expr {[dict get $path arrival] - $crossing + [dict get $path setup]}]
    set skew      [expr {$launch - $capture - [dict get $path crpr]}]
    if {$direction eq "in"} {
        return [dict create top $driving tile $receiving skew $skew]
    }
    return [dict create top $receiving tile $driving skew $skew]
}

# --------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------

set tile_inputs  [get_pins {g_tile*/ld_* g_tile*/wb_rep_* g_tile*/wb_new_* g_tile*/rst_n}]
set tile_outputs [get_pins {g_tile*/op_*}]
set path_count   10

# HIER_FLAT_ALL_FROM (a port pattern) limits the group of all paths to
# those from these ports, to see the scan port bar fail; never set for
# sign-off
set all_options {}
if {[info exists ::env(HIER_FLAT_ALL_FROM)] && $::env(HIER_FLAT_ALL_FROM) ne ""} {
    set all_options [list -from [get_ports $::env(HIER_FLAT_ALL_FROM)]]
}
set groups [dict create \
    all         $all_options \
    top_to_tile [list -through $tile_inputs] \
    tile_to_top [list -through $tile_outputs]]

set lines {}
proc line {text} { lappend ::lines $text }

line [format "Flat timing  mode %s  corner %s  period %.0f ps%s" $mode $corner $period $period_note]
line ""
line "top    $input(HIER_TOP_NETLIST)"
line "       $input(HIER_TOP_SPEF)"
line "tile   $input(HIER_TILE_NETLIST)"
line "       $input(HIER_TILE_SPEF), read for each of [llength $tiles] copies"
line "port budgets from $port_reference"
line ""

set worst [dict create]
dict for {group options} $groups {
    foreach side {max min} {
        set paths [worst_paths $side $path_count {*}$options]
        dict set worst $group $side $paths
        dict set worst $group $side,slack [expr {[llength $paths] ? [dict get [lindex $paths 0] slack] : "none"}]
    }
}

line [format "%-13s %10s %10s" "Paths" "Setup ps" "Hold ps"]
dict for {group options} $groups {
    line [format "%-13s %10s %10s" [string map {_ " "} $group] [dict get $worst $group max,slack] [dict get $worst $group min,slack]]
}
line ""
foreach side {max min} label {setup hold} {
    set paths [dict get $worst all $side]
    if {[llength $paths]} {
        line [format "Worst %-5s %s -> %s" $label [dict get [lindex $paths 0] start] [dict get [lindex $paths 0] end]]
    }
}

# --------------------------------------------------------------------
# Budget split of the crossing paths
# --------------------------------------------------------------------

# The tile keeps 200 ps and the skew 50 ps at either grade, and the top's
# share is the rest of the cycle after 30 ps of uncertainty: 720 ps at
# 1.0 GHz, 589 ps at 1.15 GHz
set top_budget [expr {round($period) - 30 - 50 - 200}]
#   group        edge  term  budget  share
set budgets [subst {
    top_to_tile  in  {top  $top_budget "Top steering, register to tile pin"
                      skew  50 "Clock OCV and top-to-tile skew"
                      tile 200 "Tile pin to input register"}
    tile_to_top  out {tile 200 "Tile read register to tile pin"
                      skew  50 "Clock OCV and tile-to-top skew"
                      top  $top_budget "Tile pin to the top's operand register"}
}]

foreach {group direction budget} $budgets {
    set paths [dict get $worst $group max]
    line ""
    line "Worst [string map {_ " "} $group] setup paths (ps)"
    line [format "%8s %7s %6s %7s   %s" Slack Top Skew Tile "Start and end"]
    set first {}
    foreach path $paths {
        set split [budget_split $path $direction]
        if {![dict size $split]} {
            line [format "%8.1f %7s %6s %7s   %s -> %s" [dict get $path slack] - - - [dict get $path start] [dict get $path end]]
            continue
        }
        if {![llength $first]} { set first [list $path $split] }
        line [format "%8.1f %7.1f %6.1f %7.1f   %s -> %s" [dict get $path slack] \
            [dict get $split top] [dict get $split skew] [dict get $split tile] [dict get $path start] [dict get $path end]]
    }
    line ""
    line "Worst [string map {_ " "} $group] hold paths (ps)"
    line [format "%8s   %s" Slack "Start and end"]
    foreach path [lrange [dict get $worst $group min] 0 4] {
        line [format "%8.1f   %s -> %s" [dict get $path slack] [dict get $path start] [dict get $path end]]
    }
    if {![llength $first]} {
        line "no register-to-register path crosses the tile edge"
        continue
    }
    # The budgets of the specification are for mode func
    if {$mode ne "func"} continue
    lassign $first path split
    line ""
    line "Budget split of the worst [string map {_ " "} $group] path against the cycle (ps)"
    line [format "%-46s %8s %9s" Share Budget Measured]
    foreach {key value label} $budget {
        set measured [dict get $split $key]
        set flag [expr {$measured > $value ? "  over budget" : ""}]
        line [format "%-46s %8.1f %9.1f%s" $label $value $measured $flag]
    }
    line [format "%-46s %8.1f %9.1f" "Setup uncertainty" 30 [dict get $path uncertainty]]
    line [format "%-46s %8s %9.1f" "Slack" "" [dict get $path slack]]
    set total [expr {[dict get $split top] + [dict get $split skew] + [dict get $split tile] \
                     + [dict get $path uncertainty] + [dict get $path slack]}]
    line [format "%-46s %8.1f %9.1f" "Sum, the period" $period $total]
}

# --------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------

# Bars of the grade in TRF_GRADE (design specification, targets): setup
# in mode func at SS at least 6.2 ps at 1.0 GHz and 9 ps at 1.15 GHz
# (release 2.1's target), with its worst path neither starting nor ending
# at a scan port; hold in mode func at FF at least 2.2 ps at 1.0 GHz and
# 5 ps at 1.15 GHz (release 2.1's); 0 ps in
# every other mode and corner.  HIER_FLAT_SETUP_BAR, HIER_FLAT_HOLD_BAR
# and HIER_FLAT_SCAN_PORTS (a pattern) replace them to see the check fail.
set flat_grade 1g0
if {[info exists ::env(TRF_GRADE)] && $::env(TRF_GRADE) ne ""} { set flat_grade $::env(TRF_GRADE) }
set setup_bar 0.0
set hold_bar  0.0
set scan_ports {}
if {$mode eq "func" && $corner eq "SS"} {
    set setup_bar  [dict get {1g0 6.2 1g15 9.0} $flat_grade]
    set scan_ports {scan_*}
}
if {$mode eq "func" && $corner eq "FF"} {
    set hold_bar [dict get {1g0 2.2 1g15 5.0} $flat_grade]
}
if {[info exists ::env(HIER_FLAT_SETUP_BAR)] && $::env(HIER_FLAT_SETUP_BAR) ne ""} { set setup_bar $::env(HIER_FLAT_SETUP_BAR) }
if {[info exists ::env(HIER_FLAT_HOLD_BAR)] && $::env(HIER_FLAT_HOLD_BAR) ne ""} { set hold_bar $::env(HIER_FLAT_HOLD_BAR) }
if {[info exists ::env(HIER_FLAT_SCAN_PORTS)] && $::env(HIER_FLAT_SCAN_PORTS) ne ""} { set scan_ports $::env(HIER_FLAT_SCAN_PORTS) }

set setup_slack [dict get $worst all max,slack]
set hold_slack  [dict get $worst all min,slack]
set faults {}
if {$setup_slack eq "none"} {
    lappend faults "no setup path"
} elseif {$setup_slack < $setup_bar} {
    lappend faults "setup under the bar of $setup_bar ps"
}
if {$hold_slack eq "none"} {
    lappend faults "no hold path"
} elseif {$hold_slack < $hold_bar} {
    lappend faults "hold under the bar of $hold_bar ps"
}
set scan_end ""
if {$scan_ports ne "" && $setup_slack ne "none"} {
    set first [lindex [dict get $worst all max] 0]
    foreach point [list [dict get $first start] [dict get $first end]] \
            port [list [dict get $first start_port] [dict get $first end_port]] {
        if {$port && [string match $scan_ports $point]} {
            lappend faults "worst setup path at scan port $point"
        }
    }
}
set failed [expr {[llength $faults] > 0}]
line ""
line [format "Bars of grade %s: setup %s ps, hold %s ps, worst setup path at no port matching '%s'" \
          $flat_grade $setup_bar $hold_bar $scan_ports]
line [format "%s  flat %s %s  setup %s ps  hold %s ps%s" [expr {$failed ? "FAIL" : "PASS"}] $mode $corner \
          $setup_slack $hold_slack [expr {$failed ? " ([join $faults {; }])" : ""}]]

set text [join $lines \n]
puts $text
set channel [open $out_file w]
puts $channel $text
close $channel
exit $failed
