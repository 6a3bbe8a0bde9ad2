# ------------------------------------------------------------------
# trf_tile.toml   Sign-off configuration of one Finial-TRF tile
# ------------------------------------------------------------------

include = "signoff/trf_tile.limits.toml"
design  = "designs/trf_tile.json"

[files]
synth = "build/synth/trf_tile/trf_tile.v"
def   = "build/trf_tile/9_final.def"
gds   = "build/trf_tile/trf_tile.gds"

# Both modes read one file, which picks the mode from TIMING_MODE and
# the period and port budgets from TRF_GRADE: 1g0, the 1.0 GHz grade,
# whatever the shell exports

[[mode]]
name = "func"
sdc  = ["constraints/trf_tile.sdc"]
vars = { TIMING_MODE = "func", TRF_GRADE = "1g0" }

[[mode]]
name = "shift"
sdc  = ["constraints/trf_tile.sdc"]
vars = { TIMING_MODE = "shift", TRF_GRADE = "1g0" }

# Scan flops are swapped in after the floorplan and chained after the
# first global placement

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low"

# Port budgets from the hierarchical split (constraints/trf_tile.sdc)

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# The writeback valids end at the input registers' clock gates and take
# 20 ps more of the tile's share in mode func

[[timing.port]]
name      = "wb_*_valid"
modes     = ["func"]
input_ns  = [0.04, 0.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Both writeback buses keep 40 ps after the mean clock arrival, which the
# top's replay select and writeback port register give, so that the tile
# needs no hold buffer ahead of its writeback select

[[timing.port]]
name      = "wb_rep_*"
modes     = ["func", "shift"]
input_ns  = [0.04, 0.77]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "wb_new_*"
modes     = ["func", "shift"]
input_ns  = [0.04, 0.77]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.77]
output_ns = [0.0, 0.77]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.65]
output_ns = [0.0, 4.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Hand-off views, built by make handoff and copied here by make
# handoff-views

[[rebuilt]]
committed = "views/trf_tile/*.lef"
built     = "build/handoff/trf_tile/*.lef"

[[rebuilt]]
committed = "views/trf_tile/*.lib"
built     = "build/handoff/trf_tile/*.lib"
