# ====================================================================
# annotation_check.tcl   Parasitics on every driven net
# ====================================================================

# A tile net that read_spef -path failed to match would be timed without
# wires.  The open outputs of spare cells drive no net and need none.
proc check_annotation {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        puts $annotation
        puts "FAIL  parasitic annotation report not read"
        exit 1
    }
    set open_outputs 0
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [llength [get_nets -quiet -of_objects $pin]] == 0} {
            incr open_outputs
        } else {
            lappend missing $name
        }
    }
    if {$open_outputs + [llength $missing] != $unannotated || [llength $missing] > 0
            || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
        puts [join [lrange $missing 0 19] \n]
        puts "FAIL  [llength $missing] drivers of nets have no parasitics"
        exit 1
    }
    puts "parasitics on every driven net; $open_outputs open outputs left out"
}
