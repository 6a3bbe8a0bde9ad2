#!/usr/bin/env tclsh
# ====================================================================
# bank_rows.tcl   Elaboration check of the BANK_ROWS rule
# ====================================================================
#
# Usage: tclsh tests/elab/bank_rows.tcl [rtl_folder]

package require json

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set source_dir [file normalize [expr {[llength $argv] > 0 ? [lindex $argv 0] : "$root/rtl"}]]

set kit $::env(FLOW_HOME)/platforms/asap7
set cell_model $kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
set cell_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set handle [open $root/design.json]
set design [json::json2dict [read $handle]]
close $handle

# Copy of the RTL with another bank depth
proc make_copy {rows} {
    global source_dir design
    set folder [exec mktemp -d -t bank_rows_XXXXXX]
    set files {}
    foreach name [dict get $design files] {
        set copy $folder/[file tail $name]
        file copy $source_dir/[file tail $name] $copy
        lappend files $copy
    }
    set handle [open $folder/trf_pkg.sv]
    set text [read $handle]
    close $handle
    set count [regsub {(localparam\s+int\s+BANK_ROWS\s*=\s*)\d+} $text "\\1$rows" text]
    if {$count != 1} {
        error "BANK_ROWS not found in trf_pkg.sv"
    }
    set handle [open $folder/trf_pkg.sv w]
    puts -nonewline $handle $text
    close $handle
    return [list $folder $files]
}

# Run a command, return its exit status and output
proc run {command} {
    set status [catch {exec {*}$command 2>@1} output options]
    if {$status == 0} {
        return [list 0 $output]
    }
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
        return [list [lindex [dict get $options -errorcode] 2] $output]
    }
    return [list 1 $output]
}

set failures 0

foreach {rows expect_stop} {12 1 16 0} {
    lassign [make_copy $rows] folder files
    set message "BANK_ROWS is $rows, but it must be a multiple of 8"

    # The input registers' groups write disjoint bits of one vector, each
    # under its own gated clock, which the simulator's lint reports as
    # MULTIDRIVEN; that warning is not the rule checked here
    set elaborators [dict create \
        simulator [list verilator --lint-only -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --top-module trf_top \
                       -Mdir $folder/obj {*}$files -v $cell_model] \
        synthesis [list yosys -p "read_liberty -lib $cell_liberty; read_slang --top trf_top $files"]]

    dict for {name command} $elaborators {
        lassign [run $command] status output
        set stopped [expr {$status != 0}]
        set reason [string match "*$message*" $output]
        if {$expect_stop} {
            set pass [expr {$stopped && $reason}]
        } else {
            set pass [expr {!$stopped && !$reason}]
        }
        set verdict [expr {$pass ? "PASS" : "FAIL"}]
        puts [format "%-4s  BANK_ROWS = %-2d  %-10s  exit %d, message %s" \
                  $verdict $rows $name $status [expr {$reason ? "seen" : "not seen"}]]
        if {!$pass} {
            incr failures
            puts [join [lrange [split $output "\n"] 0 20] "\n"]
        }
    }

    file delete -force $folder
}

exit [expr {$failures == 0 ? 0 : 1}]
