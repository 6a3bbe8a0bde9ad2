# ------------------------------------------------------------------
# trf_tile_1g15.limits.toml   Specification limits of one Finial-TRF
# tile in the 1.15 GHz grade
# ------------------------------------------------------------------
# The grade runs the core clock at the HBM3E 9.2 Gb/s pin rate divided
# by eight, 1.15 GHz, rounded to a period of 869 ps.  Outline, layers,
# size, drop share and scan shift are those of the 1.0 GHz grade.

kind  = "block"
kit   = "asap7"
# Ceiling on the planned size: twice the tile's size at its first
# synthesis (9,170 cells, design specification section 5)
cells = 20000

[limits]
ir_drop_pct = 0.8

[power]
corner = "SS"

[routing]
top_layer = "M6"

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

# Outline of the 1.0 GHz grade: 51.408 x 92.070 um

[[goal]]
figure = "die_area_um2"
min    = 4700
max    = 4760
