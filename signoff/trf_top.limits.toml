# ------------------------------------------------------------------
# trf_top.limits.toml   Specification limits of the Finial-TRF top
# ------------------------------------------------------------------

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
period_ns      = 1.0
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
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Load/store edge, reset and scan

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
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

# Throughput and latency

[[goal]]
figure = "bench_input_rows_per_kcycle"
min    = 2000

[[goal]]
figure = "bench_operand_rows_per_kcycle"
min    = 16000

[[goal]]
figure = "bench_row_latency_cycles"
max    = 7

# Outline at RTL freeze: eight tile outlines in one row with their
# channels, the south band and the north band, 438.48 x 119.07 um
# (52,210 um2), with room for a taller south band and no more

[[goal]]
figure = "die_area_um2"
max    = 53300
