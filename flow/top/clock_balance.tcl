# ====================================================================
# clock_balance.tcl   The top's leaf clock drivers sized on extracted
#                     wires, to narrow the spread of its registers
# ====================================================================

# The tree is balanced on wires estimated from placement, which read its
# leaves 27 to 79 ps late against the extracted wires of release 1.4
# (runs/closure_1_4_1.rst, section 1): the leaves' order changes, and the
# spread of the top's registers at SS came out at 51.2 ps.  Here, one
# step at a time, the leaf driver (buffer or clock gate copy) of the
# latest register goes one size up, or else its parent does, and that of
# the earliest one size down, or else gets a delay buffer in front of it,
# while the spread of the top's own registers' late arrivals narrows.  A
# step that does not narrow it is taken back.  The caller legalises and
# routes again.

# Sizes of each leaf cell, smallest first
set balance_families [list \
    {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}]

proc balance_next_size {master step} {
    foreach family $::balance_families {
        set at [lsearch -exact $family $master]
        if {$at < 0} continue
        set to [expr {$at + $step}]
        if {$to < 0 || $to >= [llength $family]} { return "" }
        return [lindex $family $to]
    }
    return ""
}

# Top registers' clock pins by leaf driver: a dictionary from the leaf
# instance's name to its register clock pins
proc balance_leaves {} {
    set leaves [dict create]
    foreach pin [all_registers -rise_clock clk -clock_pins] {
        if {[regexp {^g_tile\[} [get_full_name $pin]]} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
    }
    return $leaves
}

# Earliest and latest late arrival over the top's registers, the leaf of
# each, and the number of registers within 2 ps of either end
proc balance_extremes {leaves} {
    set low 1e30
    set high -1e30
    set low_leaf ""
    set high_leaf ""
    set arrivals {}
    dict for {leaf pins} $leaves {
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            lappend arrivals $arrival
            if {$arrival < $low}  { set low $arrival;  set low_leaf $leaf }
            if {$arrival > $high} { set high $arrival; set high_leaf $leaf }
        }
    }
    set ends 0
    foreach arrival $arrivals {
        if {$arrival < $low + 2.0 || $arrival > $high - 2.0} { incr ends }
    }
    list $low $high $low_leaf $high_leaf $ends
}

# What a step must lower: the spread first, then the registers at its ends
proc balance_cost {extremes} {
    lassign $extremes low high low_leaf high_leaf ends
    expr {round(($high - $low) * 100) * 100000 + $ends}
}

# The clock input pin of a leaf driver
proc balance_input {leaf} {
    set cell [get_cells $leaf]
    if {[string match ICG* [get_property $cell ref_name]]} { return [get_pins $leaf/CLK] }
    return [get_pins $leaf/A]
}

# Applies one action to a leaf; returns a script that takes it back, or
# "" where the action cannot be made
proc balance_try {leaf action} {
    switch $action {
        up - down {
            set cell [get_cells $leaf]
            set from [get_property $cell ref_name]
            set to [balance_next_size $from [expr {$action eq "up" ? 1 : -1}]]
            if {$to eq ""} { return "" }
            replace_cell $cell $to
            return [list replace_cell $cell $from]
        }
        parent_up {
            set net [get_nets -of_objects [balance_input $leaf]]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} { return "" }
            set cell [get_cells -of_objects $driver]
            set from [get_property $cell ref_name]
            set to [balance_next_size $from 1]
            if {$to eq ""} { return "" }
            replace_cell $cell $to
            return [list replace_cell $cell $from]
        }
        delay {
            set block [ord::get_db_block]
            set iterm [[$block findInst $leaf] findITerm [get_property [balance_input $leaf] lib_pin_name]]
            set feed [$iterm getNet]
            incr ::balance_delays
            set buffer [insert_buffer -buffer_cell $::balance_delay_cell -load_pins [balance_input $leaf] \
                            -buffer_name clock_balance_$::balance_delays -net_name clock_balance_$::balance_delays]
            return [list balance_remove_delay $iterm $feed [get_full_name $buffer]]
        }
    }
}

proc balance_remove_delay {iterm feed buffer} {
    set block [ord::get_db_block]
    set added [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy [$block findInst $buffer]
    odb::dbNet_destroy $added
    $iterm connect $feed
}

set balance_delays 0
set balance_delay_cell BUFx2_ASAP7_75t_R

# Returns the number of changes kept
proc balance_clock_leaves {max_steps report} {
    set leaves [balance_leaves]
    lassign [balance_extremes $leaves] low high low_leaf high_leaf
    set lines [list [format "top register spread at the start: %.1f ps (%.1f at %s %s to %.1f at %s %s), %d leaf drivers" \
                         [expr {$high - $low}] $low $low_leaf [get_property [get_cells $low_leaf] ref_name] \
                         $high $high_leaf [get_property [get_cells $high_leaf] ref_name] [dict size $leaves]]]
    set changes 0
    set tried [dict create]
    set tries {}
    for {set step 0} {$step < $max_steps} {incr step} {
        set extremes [balance_extremes $leaves]
        lassign $extremes low high low_leaf high_leaf
        set cost [balance_cost $extremes]
        set kept 0
        # The latest leaf one size up, else its parent one size up (which
        # moves its siblings too); the earliest leaf one size down, else a
        # delay buffer in front of it.  Where several leaves share an end,
        # a step that takes one off it counts, so long as the spread does
        # not grow.
        foreach {leaf action} [list $high_leaf up $high_leaf parent_up $low_leaf down $low_leaf delay] {
            if {[dict exists $tried "$leaf $action"]} continue
            dict set tried "$leaf $action" 1
            set undo [balance_try $leaf $action]
            if {$undo eq ""} {
                lappend tries [format "  %-44s %-9s no such change" $leaf $action]
                continue
            }
            set after [balance_extremes $leaves]
            lassign $after try_low try_high
            lappend tries [format "  %-44s %-9s spread %.1f (%.1f to %.1f), %d at the ends" $leaf $action \
                               [expr {$try_high - $try_low}] $try_low $try_high [lindex $after 4]]
            if {[balance_cost $after] < $cost} {
                lassign $after new_low new_high
                lappend lines [format "%-44s %-9s spread %.1f -> %.1f ps" $leaf $action \
                                   [expr {$high - $low}] [expr {$new_high - $new_low}]]
                incr changes
                set kept 1
                # A leaf may move again once the extremes have moved
                set tried [dict create]
                break
            }
            eval $undo
        }
        if {!$kept} break
    }
    lassign [balance_extremes $leaves] low high
    lappend lines [format "top register spread at the end: %.1f ps (%.1f to %.1f), %d changes kept" \
                       [expr {$high - $low}] $low $high $changes]
    set channel [open $report w]
    puts $channel [join $lines \n]
    puts $channel "\nEvery step tried:"
    puts $channel [join $tries \n]
    close $channel
    puts [join $lines \n]
    return $changes
}
