# ====================================================================
# census_hold.tcl   Worst hold path through each hold chain
# ====================================================================

set paths_file  $::env(CENSUS_PATHS)
set status_file $::env(CENSUS_STATUS)

# --------------------------------------------------------------------
# Design, libraries as the layout reads them
# --------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(LIB_FILES_SS) { read_liberty -corner slow $lib }
foreach lib $::env(LIB_FILES_FF) { read_liberty -corner fast $lib }
foreach lib $::env(CENSUS_MACRO_LIBS_SS) { read_liberty -corner slow $lib }
foreach lib $::env(CENSUS_MACRO_LIBS_FF) { read_liberty -corner fast $lib }
read_db $::env(CENSUS_ODB)

# The wires go in ahead of the constraints, since the port budgets take
# their reference register from the propagated arrivals when the SDC is
# read.  Read after it, the tile's worst hold slack at FF came out
# 6.1 ps, against 3.8 ps before it and 4.2 ps at sign-off.
read_spef $::env(CENSUS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)

set worst [sta::worst_slack -min -corner fast]
puts [format "worst hold slack at FF %.2f ps" $worst]

# --------------------------------------------------------------------
# One path a chain, from its first hold cell's input
# --------------------------------------------------------------------

set channel [open $::env(CENSUS_HEADS)]
set heads [split [string trim [read $channel]] \n]
close $channel

file delete -force $paths_file
close [open $paths_file w]
set status [open $status_file w]
puts $status [format "worst_hold_ps\t%.4f" $worst]

foreach head $heads {
    set pin [get_pins -quiet $head/A]
    if {[llength $pin] != 1} {
        error "hold cell $head has no pin A in the database"
    }
    if {[llength [find_timing_paths -path_delay min -scenes fast -through $pin]] == 0} {
        puts $status "$head\tuntimed"
        continue
    }
    report_checks -path_delay min -scenes fast -through $pin -format json >> $paths_file
    puts $status "$head\ttimed"
}

puts $status "end\t[llength $heads]"
close $status
puts "[llength $heads] hold chains in $paths_file"
