# ====================================================================
# synth.tcl   gatesyn script for one level of the design
# ====================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries, RVT first so that the units and flops come from it
foreach lib $::env(LIB_FILES_SS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }

# Registers pair one to one with the RTL's for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Constraints, mode func
set ::env(TIMING_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

# Results
report_results                  > $out_dir/results.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/paths.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
write_register_record -flat       $out_dir/registers.tsv
write_netlist -flat               $out_dir/$top.v
