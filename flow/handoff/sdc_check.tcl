# ====================================================================
# sdc_check.tcl   Standalone constraints against the project's own
# ====================================================================

# The written file must time the level as the project's constraints
# did, with no TIMING_MODE set.
if {[info exists ::env(TIMING_MODE)]} {
    puts "FAIL  TIMING_MODE is set, so the check would not show that the file stands alone"
    exit 1
}
source flow/handoff/level.tcl

read_wires
read_sdc $::env(SDC_IN)
read_wires

set channel [open $::env(SLACK_IN)]
set expected [split [string trim [read $channel]] \n]
close $channel

set failed 0
foreach want $expected got [slack_lines] {
    lassign $want corner side group want_slack
    set got_slack [lindex $got 3]
    set same [expr {$want_slack eq $got_slack || ($want_slack ne "none" && $got_slack ne "none"
                    && abs($want_slack - $got_slack) <= 0.01)}]
    if {!$same} {
        puts "FAIL  $corner $side $group: $got_slack ps against $want_slack ps with the project's constraints"
        set failed 1
    }
}
if {!$failed} {
    puts "PASS  [file tail $::env(SDC_IN)] times as the project's constraints ([llength $expected] worst slacks)"
}
exit $failed
