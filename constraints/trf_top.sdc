# ====================================================================
# trf_top.sdc   Top timing constraints, modes func and shift
# ====================================================================

# Mode
set timing_mode func
if {[info exists ::env(TIMING_MODE)]} { set timing_mode $::env(TIMING_MODE) }

# Grade: TRF_GRADE names the speed grade, 1g0 (1.0 GHz, the default) or
# 1g15 (1.15 GHz).  It sets the func period and the port budgets below.
set grade 1g0
if {[info exists ::env(TRF_GRADE)]} { set grade $::env(TRF_GRADE) }
set func_period_ps [dict get {1g0 1000 1g15 869} $grade]
set clock_period [dict get [list func $func_period_ps shift 10000 merged $func_period_ps] $timing_mode]

# ====================================================================
# Clock clk (times in ps, loads in fF)
# ====================================================================

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ====================================================================
# Scan enable
# ====================================================================

# Mode func holds scan_en low and mode shift holds it high, so that each
# mode times one data input of every scan flop and every clock gate.
if {$timing_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$timing_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Mode merged is for layout alone. It leaves scan_en free, so that hold is
# repaired on the shift paths into gated flops. scan_en changes only
# between shift bursts of 10 ns cycles, so its own paths get that period.
if {$timing_mode eq "merged"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}

# ====================================================================
# Port drivers and loads
# ====================================================================

# Timing views are written without drivers (constraints/trf_top_view.sdc)
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ====================================================================
# Port budgets from the mean clock arrival
# ====================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs     [all_inputs -no_clocks]
set edge_outputs    [get_ports {ld_ready wb_ready *_row_error scan_out*}]
set operand_outputs [get_ports op_*]

# Load/store edge, reset and scan
if {$timing_mode eq "shift"} {
    set edge_ps    4500
    set operand_ps 3500
} else {
    # 45% and 35% of the period: 450 and 350 ps at 1.0 GHz, 391 and
    # 304 ps at 1.15 GHz
    set edge_ps    [dict get {1g0 450 1g15 391} $grade]
    set operand_ps [dict get {1g0 350 1g15 304} $grade]
}

set_input_delay  {*}$outside -max $edge_ps    $data_inputs
set_input_delay  {*}$outside -min 0           $data_inputs
set_output_delay {*}$outside -max $edge_ps    $edge_outputs
set_output_delay {*}$outside -min 0           $edge_outputs

# Matrix engine edge
set_output_delay {*}$outside -max $operand_ps $operand_outputs
set_output_delay {*}$outside -min 0           $operand_outputs
