# ====================================================================
# leakage.tcl   Threshold recovery on a routed, extracted database
# ====================================================================

# Each logic cell of a faster threshold goes to the next slower one of the
# same footprint (SLVT to LVT, then LVT to RVT), the cells with the most
# setup slack first, and goes back where the worst setup slack through it,
# through the drivers of its inputs or of the whole design falls under the
# margin (or under the design's own worst, where that is lower).  ASAP7's
# thresholds share their cells' outlines and pins, so no wire moves; the
# extracted parasitics stay valid.  Flops and clock cells are RVT already.

proc leakage_pin_slack {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Pins whose slack a swap of the instance can change: its own and those of
# the drivers of its inputs
proc leakage_watch_pins {inst} {
    set pins [get_pins -of_objects $inst]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            lappend pins $driver
        }
    }
    return $pins
}

proc recover_leakage {margin report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set lines {}
    lappend lines [format "threshold recovery, setup margin %.1f ps" $margin]
    lappend lines [format "start: worst setup %.2f ps, worst hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
    foreach {from to} {SL L L R} {
        set candidates {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_$from $name]} continue
            if {[$inst isDoNotTouch]} continue
            set target [$db findMaster [string range $name 0 end-[string length $from]]$to]
            if {$target eq "NULL"} continue
            set sta_inst [get_cells [$inst getName]]
            set slack [leakage_pin_slack [get_pins -of_objects $sta_inst]]
            if {$slack < $margin} continue
            lappend candidates [list $slack [$inst getName] $name [$target getName]]
        }
        set kept 0
        set back 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate slack name from_cell to_cell
            set sta_inst [get_cells $name]
            set floor [expr {min($margin, [sta::worst_slack -max])}]
            replace_cell $sta_inst $to_cell
            set local [leakage_pin_slack [leakage_watch_pins $sta_inst]]
            if {$local < $margin || [sta::worst_slack -max] < $floor} {
                replace_cell $sta_inst $from_cell
                incr back
            } else {
                incr kept
            }
        }
        lappend lines [format "%s to %s: %d candidates, %d swapped, %d taken back" $from $to [llength $candidates] $kept $back]
    }
    lappend lines [format "end: worst setup %.2f ps, worst hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
