# ------------------------------------------------------------------
# trf_top_1g15.limits.toml   Specification limits of the Finial-TRF
# top in the 1.15 GHz grade
# ------------------------------------------------------------------
# The grade runs the core clock at the HBM3E 9.2 Gb/s pin rate divided
# by eight, 1.15 GHz, rounded to a period of 869 ps.  The neighbours'
# budgets keep their share of the period: input delay 45% (391 ps) on
# the load/store edge, output delay 35% (304 ps) to the matrix engine.
# Outline, layers, size, drop share, scan shift, throughput and latency
# in cycles are those of the 1.0 GHz grade.

kind  = "block"
kit   = "asap7"
# Ceiling on the planned size: twice the top's own logic at its first
# synthesis (6,858 cells, design specification section 5)
cells = 14000

[limits]
ir_drop_pct = 1.6

[power]
corner = "SS"

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Core clock and scan shift

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Matrix engine edge

[[timing.port]]
name      = "op_*"
modes     = ["func"]
output_ns = [0.0, 0.304]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Load/store edge, reset and scan

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.391]
output_ns = [0.0, 0.391]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan shift

[[timing.port]]
name      = "op_*"
modes     = ["shift"]
output_ns = [0.0, 3.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Throughput and latency, in cycles as in the 1.0 GHz grade

[[goal]]
figure = "bench_input_rows_per_kcycle"
min    = 2000

[[goal]]
figure = "bench_operand_rows_per_kcycle"
min    = 16000

[[goal]]
figure = "bench_row_latency_cycles"
max    = 7

# Outline of the 1.0 GHz grade: 438.48 x 119.07 um (52,210 um2)

[[goal]]
figure = "die_area_um2"
max    = 53300
