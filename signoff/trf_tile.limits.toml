# ------------------------------------------------------------------
# trf_tile.limits.toml   Specification limits of one Finial-TRF tile
# ------------------------------------------------------------------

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
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 52% utilization at RTL freeze: 51.408 x 92.070 um

[[goal]]
figure = "die_area_um2"
min    = 4700
max    = 4760
