# ------------------------------------------------------------------
# trf_tile.limits.toml   Specification limits of one Finial-TRF tile
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000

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
