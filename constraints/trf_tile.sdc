# ====================================================================
# trf_tile.sdc   Tile timing constraints, modes func and shift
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
# repaired on the shift paths into the gated bank flops, which the timer
# leaves unclocked behind a clock gate whose test enable is held high.
# scan_en changes only between shift bursts of 10 ns cycles, so its own
# paths get the shift period.
if {$timing_mode eq "merged"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}

# ====================================================================
# Port drivers and loads
# ====================================================================

# Timing views are written without drivers (constraints/trf_tile_view.sdc)
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ====================================================================
# Port budgets from the mean clock arrival
# ====================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set broadcast_inputs [get_ports {ld_* wb_rep_* wb_new_* rst_n}]
set scan_inputs      [get_ports {scan_in* scan_en}]
set read_outputs     [get_ports op_*]
set scan_outputs     [get_ports scan_out*]

# Broadcast rows and reset from the top (func)
#   1,000 ps = 720 top steering + 50 clock OCV and top-to-tile skew
#            + 200 tile pin to input register + 30 setup uncertainty
#   input delay = 720 + 50 = 770 ps, leaving the tile 200 ps
# A scan flop alone takes 40 to 60 ps of setup at SS and the writeback
# register selects between two rows at its D input, so 100 ps did not
# close. The top's steering path measured about 470 ps at SS.
# Read registers to the top's operand registers (func)
#   output delay = 1,000 - 30 - 200 = 770 ps, leaving the tile 200 ps
#   for the scan flop's clock to QN and the inverter behind it
# Scan pins pass the top through buffers alone (func)
#   delay = 450 top port budget + 100 top buffering + 50 skew = 600 ps,
#   leaving the tile 1,000 - 600 - 30 = 370 ps
# Every port in mode shift
#   delay = 4,500 top port budget + 100 top buffering + 50 skew = 4,650 ps,
#   leaving the tile 10,000 - 4,650 - 30 = 5,320 ps
# Hold
#   The top keeps its earliest arrival at a tile pin after the tile's mean
#   clock edge, so every tile input and output has a minimum delay of 0.
# The 1.15 GHz grade (869 ps) keeps the tile's 200 ps from pin to input
# register and from read register to pin, and the 50 ps for skew, so the
# top's steering budget falls from 720 to 589 ps:
#   broadcast and read budgets = 869 - 30 - 200 = 639 ps
#   scan = 391 top port budget + 100 top buffering + 50 skew = 541 ps,
#   leaving the tile 869 - 541 - 30 = 298 ps
if {$timing_mode eq "shift"} {
    set broadcast_ps 4650
    set scan_ps      4650
} else {
    set broadcast_ps [dict get {1g0 770 1g15 639} $grade]
    set scan_ps      [dict get {1g0 600 1g15 541} $grade]
}

set_input_delay  {*}$outside -max $broadcast_ps $broadcast_inputs
set_input_delay  {*}$outside -min 0             $broadcast_inputs
# The writeback valids end at the input registers' clock gates, which
# need about 66 ps of enable setup one gate delay before the registers'
# edge, against 17 ps at a flop.  At both grades the two valids therefore
# take 20 ps more of the tile's share: the tile keeps 220 ps from pin to
# gate at either period, since its gate paths do not scale with the
# clock (750 ps at 1.0 GHz, 619 ps at 1.15 GHz).  The top's own timing at
# the tile's view holds them to it; its steering to the valids measured
# well inside both (design specification, release 2.0 section).
if {$timing_mode ne "shift"} {
    set_input_delay {*}$outside -max [dict get {1g0 750 1g15 619} $grade] \
        [get_ports {wb_rep_valid wb_new_valid}]
}
# Both writeback buses keep a minimum of 40 ps at both grades: the replay
# bus from the top's replay select (entry register and select gates), the
# new writeback from the top's writeback port register and its repeaters
# across the south band (about 40 to 55 ps at FF in 1.3).  The tile then
# adds no hold buffer ahead of its writeback select, whose gated register
# has the tile's tightest setup.  The top's own timing holds both at the
# tile's view, and flat timing checks hold at FF across the edge.
set_input_delay {*}$outside -min 40 [get_ports {wb_rep_* wb_new_*}]
set_input_delay  {*}$outside -max $scan_ps      $scan_inputs
set_input_delay  {*}$outside -min 0             $scan_inputs
set_output_delay {*}$outside -max $broadcast_ps $read_outputs
set_output_delay {*}$outside -min 0             $read_outputs
set_output_delay {*}$outside -max $scan_ps      $scan_outputs
set_output_delay {*}$outside -min 0             $scan_outputs
