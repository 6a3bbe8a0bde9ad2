# ------------------------------------------------------------------
# trf_top.toml   Sign-off configuration of the Finial-TRF top
# ------------------------------------------------------------------

include  = "signoff/trf_top.limits.toml"
design   = "design.json"
patience = 4

# The tile's whole run, as make tile-signoff writes it; another can be
# named with -D tile_report=PATH
[vars]
tile_report = "build/trf_tile/signoff/report.json"

[files]
synth = "build/synth/trf_top/trf_top.v"
def   = "build/trf_top/9_final.def"
gds   = "build/trf_top/trf_top.gds"

# Both modes read one file, which picks the mode from TIMING_MODE and
# the period and port budgets from TRF_GRADE: 1g0, the 1.0 GHz grade,
# whatever the shell exports

[[mode]]
name = "func"
sdc  = ["constraints/trf_top.sdc"]
vars = { TIMING_MODE = "func", TRF_GRADE = "1g0" }

[[mode]]
name = "shift"
sdc  = ["constraints/trf_top.sdc"]
vars = { TIMING_MODE = "shift", TRF_GRADE = "1g0" }

# Scan flops are swapped in after the floorplan and chained after the
# first global placement

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low"

# The hardened tile, placed eight times

[[macro]]
name = "trf_tile"
lef  = "build/trf_tile/trf_tile.lef"
gds  = "build/trf_tile/trf_tile.gds"
lib  = { slow = "build/trf_tile/trf_tile_ss.lib", typical = "build/trf_tile/trf_tile_tt.lib", fast = "build/trf_tile/trf_tile_ff.lib" }
report = "$tile_report"

# Hand-off views, built by make handoff and copied here by make
# handoff-views

[[rebuilt]]
committed = "views/trf_top/*.lef"
built     = "build/handoff/trf_top/*.lef"

[[rebuilt]]
committed = "views/trf_top/*.lib"
built     = "build/handoff/trf_top/*.lib"

# The grid is fed only at the bumps: the M9 points of each bump's own
# net inside its 16 um pad

[power]
# Bump feed points, written by scripts/top_bumps.py
sources.VDD = [["M9", 7.450, 0.000], ["M9", 7.450, 2.000], ["M9", 7.450, 4.000], ["M9", 7.450, 6.000], ["M9", 7.450, 8.000], ["M9", 1.200, 0.000], ["M9", 1.200, 2.000], ["M9", 1.200, 4.000], ["M9", 1.200, 6.000], ["M9", 1.200, 8.000], ["M9", 7.450, 92.000], ["M9", 7.450, 94.000], ["M9", 7.450, 96.000], ["M9", 7.450, 98.000], ["M9", 7.450, 100.000], ["M9", 7.450, 102.000], ["M9", 7.450, 104.000], ["M9", 7.450, 106.000], ["M9", 7.450, 108.000], ["M9", 1.200, 92.000], ["M9", 1.200, 94.000], ["M9", 1.200, 96.000], ["M9", 1.200, 98.000], ["M9", 1.200, 100.000], ["M9", 1.200, 102.000], ["M9", 1.200, 104.000], ["M9", 1.200, 106.000], ["M9", 1.200, 108.000], ["M9", 57.450, 42.000], ["M9", 57.450, 44.000], ["M9", 57.450, 46.000], ["M9", 57.450, 48.000], ["M9", 57.450, 50.000], ["M9", 57.450, 52.000], ["M9", 57.450, 54.000], ["M9", 57.450, 56.000], ["M9", 57.450, 58.000], ["M9", 51.200, 42.000], ["M9", 51.200, 44.000], ["M9", 51.200, 46.000], ["M9", 51.200, 48.000], ["M9", 51.200, 50.000], ["M9", 51.200, 52.000], ["M9", 51.200, 54.000], ["M9", 51.200, 56.000], ["M9", 51.200, 58.000], ["M9", 44.950, 42.000], ["M9", 44.950, 44.000], ["M9", 44.950, 46.000], ["M9", 44.950, 48.000], ["M9", 44.950, 50.000], ["M9", 44.950, 52.000], ["M9", 44.950, 54.000], ["M9", 44.950, 56.000], ["M9", 44.950, 58.000], ["M9", 107.450, 0.000], ["M9", 107.450, 2.000], ["M9", 107.450, 4.000], ["M9", 107.450, 6.000], ["M9", 107.450, 8.000], ["M9", 101.200, 0.000], ["M9", 101.200, 2.000], ["M9", 101.200, 4.000], ["M9", 101.200, 6.000], ["M9", 101.200, 8.000], ["M9", 94.950, 0.000], ["M9", 94.950, 2.000], ["M9", 94.950, 4.000], ["M9", 94.950, 6.000], ["M9", 94.950, 8.000], ["M9", 107.450, 92.000], ["M9", 107.450, 94.000], ["M9", 107.450, 96.000], ["M9", 107.450, 98.000], ["M9", 107.450, 100.000], ["M9", 107.450, 102.000], ["M9", 107.450, 104.000], ["M9", 107.450, 106.000], ["M9", 107.450, 108.000], ["M9", 101.200, 92.000], ["M9", 101.200, 94.000], ["M9", 101.200, 96.000], ["M9", 101.200, 98.000], ["M9", 101.200, 100.000], ["M9", 101.200, 102.000], ["M9", 101.200, 104.000], ["M9", 101.200, 106.000], ["M9", 101.200, 108.000], ["M9", 94.950, 92.000], ["M9", 94.950, 94.000], ["M9", 94.950, 96.000], ["M9", 94.950, 98.000], ["M9", 94.950, 100.000], ["M9", 94.950, 102.000], ["M9", 94.950, 104.000], ["M9", 94.950, 106.000], ["M9", 94.950, 108.000], ["M9", 157.450, 42.000], ["M9", 157.450, 44.000], ["M9", 157.450, 46.000], ["M9", 157.450, 48.000], ["M9", 157.450, 50.000], ["M9", 157.450, 52.000], ["M9", 157.450, 54.000], ["M9", 157.450, 56.000], ["M9", 157.450, 58.000], ["M9", 151.200, 42.000], ["M9", 151.200, 44.000], ["M9", 151.200, 46.000], ["M9", 151.200, 48.000], ["M9", 151.200, 50.000], ["M9", 151.200, 52.000], ["M9", 151.200, 54.000], ["M9", 151.200, 56.000], ["M9", 151.200, 58.000], ["M9", 144.950, 42.000], ["M9", 144.950, 44.000], ["M9", 144.950, 46.000], ["M9", 144.950, 48.000], ["M9", 144.950, 50.000], ["M9", 144.950, 52.000], ["M9", 144.950, 54.000], ["M9", 144.950, 56.000], ["M9", 144.950, 58.000], ["M9", 207.450, 0.000], ["M9", 207.450, 2.000], ["M9", 207.450, 4.000], ["M9", 207.450, 6.000], ["M9", 207.450, 8.000], ["M9", 201.200, 0.000], ["M9", 201.200, 2.000], ["M9", 201.200, 4.000], ["M9", 201.200, 6.000], ["M9", 201.200, 8.000], ["M9", 194.950, 0.000], ["M9", 194.950, 2.000], ["M9", 194.950, 4.000], ["M9", 194.950, 6.000], ["M9", 194.950, 8.000], ["M9", 207.450, 92.000], ["M9", 207.450, 94.000], ["M9", 207.450, 96.000], ["M9", 207.450, 98.000], ["M9", 207.450, 100.000], ["M9", 207.450, 102.000], ["M9", 207.450, 104.000], ["M9", 207.450, 106.000], ["M9", 207.450, 108.000], ["M9", 201.200, 92.000], ["M9", 201.200, 94.000], ["M9", 201.200, 96.000], ["M9", 201.200, 98.000], ["M9", 201.200, 100.000], ["M9", 201.200, 102.000], ["M9", 201.200, 104.000], ["M9", 201.200, 106.000], ["M9", 201.200, 108.000], ["M9", 194.950, 92.000], ["M9", 194.950, 94.000], ["M9", 194.950, 96.000], ["M9", 194.950, 98.000], ["M9", 194.950, 100.000], ["M9", 194.950, 102.000], ["M9", 194.950, 104.000], ["M9", 194.950, 106.000], ["M9", 194.950, 108.000], ["M9", 257.450, 42.000], ["M9", 257.450, 44.000], ["M9", 257.450, 46.000], ["M9", 257.450, 48.000], ["M9", 257.450, 50.000], ["M9", 257.450, 52.000], ["M9", 257.450, 54.000], ["M9", 257.450, 56.000], ["M9", 257.450, 58.000], ["M9", 251.200, 42.000], ["M9", 251.200, 44.000], ["M9", 251.200, 46.000], ["M9", 251.200, 48.000], ["M9", 251.200, 50.000], ["M9", 251.200, 52.000], ["M9", 251.200, 54.000], ["M9", 251.200, 56.000], ["M9", 251.200, 58.000], ["M9", 244.950, 42.000], ["M9", 244.950, 44.000], ["M9", 244.950, 46.000], ["M9", 244.950, 48.000], ["M9", 244.950, 50.000], ["M9", 244.950, 52.000], ["M9", 244.950, 54.000], ["M9", 244.950, 56.000], ["M9", 244.950, 58.000], ["M9", 307.450, 0.000], ["M9", 307.450, 2.000], ["M9", 307.450, 4.000], ["M9", 307.450, 6.000], ["M9", 307.450, 8.000], ["M9", 301.200, 0.000], ["M9", 301.200, 2.000], ["M9", 301.200, 4.000], ["M9", 301.200, 6.000], ["M9", 301.200, 8.000], ["M9", 294.950, 0.000], ["M9", 294.950, 2.000], ["M9", 294.950, 4.000], ["M9", 294.950, 6.000], ["M9", 294.950, 8.000], ["M9", 307.450, 92.000], ["M9", 307.450, 94.000], ["M9", 307.450, 96.000], ["M9", 307.450, 98.000], ["M9", 307.450, 100.000], ["M9", 307.450, 102.000], ["M9", 307.450, 104.000], ["M9", 307.450, 106.000], ["M9", 307.450, 108.000], ["M9", 301.200, 92.000], ["M9", 301.200, 94.000], ["M9", 301.200, 96.000], ["M9", 301.200, 98.000], ["M9", 301.200, 100.000], ["M9", 301.200, 102.000], ["M9", 301.200, 104.000], ["M9", 301.200, 106.000], ["M9", 301.200, 108.000], ["M9", 294.950, 92.000], ["M9", 294.950, 94.000], ["M9", 294.950, 96.000], ["M9", 294.950, 98.000], ["M9", 294.950, 100.000], ["M9", 294.950, 102.000], ["M9", 294.950, 104.000], ["M9", 294.950, 106.000], ["M9", 294.950, 108.000], ["M9", 357.450, 42.000], ["M9", 357.450, 44.000], ["M9", 357.450, 46.000], ["M9", 357.450, 48.000], ["M9", 357.450, 50.000], ["M9", 357.450, 52.000], ["M9", 357.450, 54.000], ["M9", 357.450, 56.000], ["M9", 357.450, 58.000], ["M9", 351.200, 42.000], ["M9", 351.200, 44.000], ["M9", 351.200, 46.000], ["M9", 351.200, 48.000], ["M9", 351.200, 50.000], ["M9", 351.200, 52.000], ["M9", 351.200, 54.000], ["M9", 351.200, 56.000], ["M9", 351.200, 58.000], ["M9", 344.950, 42.000], ["M9", 344.950, 44.000], ["M9", 344.950, 46.000], ["M9", 344.950, 48.000], ["M9", 344.950, 50.000], ["M9", 344.950, 52.000], ["M9", 344.950, 54.000], ["M9", 344.950, 56.000], ["M9", 344.950, 58.000], ["M9", 407.450, 0.000], ["M9", 407.450, 2.000], ["M9", 407.450, 4.000], ["M9", 407.450, 6.000], ["M9", 407.450, 8.000], ["M9", 401.200, 0.000], ["M9", 401.200, 2.000], ["M9", 401.200, 4.000], ["M9", 401.200, 6.000], ["M9", 401.200, 8.000], ["M9", 394.950, 0.000], ["M9", 394.950, 2.000], ["M9", 394.950, 4.000], ["M9", 394.950, 6.000], ["M9", 394.950, 8.000], ["M9", 407.450, 92.000], ["M9", 407.450, 94.000], ["M9", 407.450, 96.000], ["M9", 407.450, 98.000], ["M9", 407.450, 100.000], ["M9", 407.450, 102.000], ["M9", 407.450, 104.000], ["M9", 407.450, 106.000], ["M9", 407.450, 108.000], ["M9", 401.200, 92.000], ["M9", 401.200, 94.000], ["M9", 401.200, 96.000], ["M9", 401.200, 98.000], ["M9", 401.200, 100.000], ["M9", 401.200, 102.000], ["M9", 401.200, 104.000], ["M9", 401.200, 106.000], ["M9", 401.200, 108.000], ["M9", 394.950, 92.000], ["M9", 394.950, 94.000], ["M9", 394.950, 96.000], ["M9", 394.950, 98.000], ["M9", 394.950, 100.000], ["M9", 394.950, 102.000], ["M9", 394.950, 104.000], ["M9", 394.950, 106.000], ["M9", 394.950, 108.000]]
sources.VSS = [["M9", 4.325, 42.000], ["M9", 4.325, 44.000], ["M9", 4.325, 46.000], ["M9", 4.325, 48.000], ["M9", 4.325, 50.000], ["M9", 4.325, 52.000], ["M9", 4.325, 54.000], ["M9", 4.325, 56.000], ["M9", 4.325, 58.000], ["M9", 54.325, 0.000], ["M9", 54.325, 2.000], ["M9", 54.325, 4.000], ["M9", 54.325, 6.000], ["M9", 54.325, 8.000], ["M9", 48.075, 0.000], ["M9", 48.075, 2.000], ["M9", 48.075, 4.000], ["M9", 48.075, 6.000], ["M9", 48.075, 8.000], ["M9", 54.325, 92.000], ["M9", 54.325, 94.000], ["M9", 54.325, 96.000], ["M9", 54.325, 98.000], ["M9", 54.325, 100.000], ["M9", 54.325, 102.000], ["M9", 54.325, 104.000], ["M9", 54.325, 106.000], ["M9", 54.325, 108.000], ["M9", 48.075, 92.000], ["M9", 48.075, 94.000], ["M9", 48.075, 96.000], ["M9", 48.075, 98.000], ["M9", 48.075, 100.000], ["M9", 48.075, 102.000], ["M9", 48.075, 104.000], ["M9", 48.075, 106.000], ["M9", 48.075, 108.000], ["M9", 104.325, 42.000], ["M9", 104.325, 44.000], ["M9", 104.325, 46.000], ["M9", 104.325, 48.000], ["M9", 104.325, 50.000], ["M9", 104.325, 52.000], ["M9", 104.325, 54.000], ["M9", 104.325, 56.000], ["M9", 104.325, 58.000], ["M9", 98.075, 42.000], ["M9", 98.075, 44.000], ["M9", 98.075, 46.000], ["M9", 98.075, 48.000], ["M9", 98.075, 50.000], ["M9", 98.075, 52.000], ["M9", 98.075, 54.000], ["M9", 98.075, 56.000], ["M9", 98.075, 58.000], ["M9", 154.325, 0.000], ["M9", 154.325, 2.000], ["M9", 154.325, 4.000], ["M9", 154.325, 6.000], ["M9", 154.325, 8.000], ["M9", 148.075, 0.000], ["M9", 148.075, 2.000], ["M9", 148.075, 4.000], ["M9", 148.075, 6.000], ["M9", 148.075, 8.000], ["M9", 154.325, 92.000], ["M9", 154.325, 94.000], ["M9", 154.325, 96.000], ["M9", 154.325, 98.000], ["M9", 154.325, 100.000], ["M9", 154.325, 102.000], ["M9", 154.325, 104.000], ["M9", 154.325, 106.000], ["M9", 154.325, 108.000], ["M9", 148.075, 92.000], ["M9", 148.075, 94.000], ["M9", 148.075, 96.000], ["M9", 148.075, 98.000], ["M9", 148.075, 100.000], ["M9", 148.075, 102.000], ["M9", 148.075, 104.000], ["M9", 148.075, 106.000], ["M9", 148.075, 108.000], ["M9", 204.325, 42.000], ["M9", 204.325, 44.000], ["M9", 204.325, 46.000], ["M9", 204.325, 48.000], ["M9", 204.325, 50.000], ["M9", 204.325, 52.000], ["M9", 204.325, 54.000], ["M9", 204.325, 56.000], ["M9", 204.325, 58.000], ["M9", 198.075, 42.000], ["M9", 198.075, 44.000], ["M9", 198.075, 46.000], ["M9", 198.075, 48.000], ["M9", 198.075, 50.000], ["M9", 198.075, 52.000], ["M9", 198.075, 54.000], ["M9", 198.075, 56.000], ["M9", 198.075, 58.000], ["M9", 254.325, 0.000], ["M9", 254.325, 2.000], ["M9", 254.325, 4.000], ["M9", 254.325, 6.000], ["M9", 254.325, 8.000], ["M9", 248.075, 0.000], ["M9", 248.075, 2.000], ["M9", 248.075, 4.000], ["M9", 248.075, 6.000], ["M9", 248.075, 8.000], ["M9", 254.325, 92.000], ["M9", 254.325, 94.000], ["M9", 254.325, 96.000], ["M9", 254.325, 98.000], ["M9", 254.325, 100.000], ["M9", 254.325, 102.000], ["M9", 254.325, 104.000], ["M9", 254.325, 106.000], ["M9", 254.325, 108.000], ["M9", 248.075, 92.000], ["M9", 248.075, 94.000], ["M9", 248.075, 96.000], ["M9", 248.075, 98.000], ["M9", 248.075, 100.000], ["M9", 248.075, 102.000], ["M9", 248.075, 104.000], ["M9", 248.075, 106.000], ["M9", 248.075, 108.000], ["M9", 304.325, 42.000], ["M9", 304.325, 44.000], ["M9", 304.325, 46.000], ["M9", 304.325, 48.000], ["M9", 304.325, 50.000], ["M9", 304.325, 52.000], ["M9", 304.325, 54.000], ["M9", 304.325, 56.000], ["M9", 304.325, 58.000], ["M9", 298.075, 42.000], ["M9", 298.075, 44.000], ["M9", 298.075, 46.000], ["M9", 298.075, 48.000], ["M9", 298.075, 50.000], ["M9", 298.075, 52.000], ["M9", 298.075, 54.000], ["M9", 298.075, 56.000], ["M9", 298.075, 58.000], ["M9", 354.325, 0.000], ["M9", 354.325, 2.000], ["M9", 354.325, 4.000], ["M9", 354.325, 6.000], ["M9", 354.325, 8.000], ["M9", 348.075, 0.000], ["M9", 348.075, 2.000], ["M9", 348.075, 4.000], ["M9", 348.075, 6.000], ["M9", 348.075, 8.000], ["M9", 354.325, 92.000], ["M9", 354.325, 94.000], ["M9", 354.325, 96.000], ["M9", 354.325, 98.000], ["M9", 354.325, 100.000], ["M9", 354.325, 102.000], ["M9", 354.325, 104.000], ["M9", 354.325, 106.000], ["M9", 354.325, 108.000], ["M9", 348.075, 92.000], ["M9", 348.075, 94.000], ["M9", 348.075, 96.000], ["M9", 348.075, 98.000], ["M9", 348.075, 100.000], ["M9", 348.075, 102.000], ["M9", 348.075, 104.000], ["M9", 348.075, 106.000], ["M9", 348.075, 108.000], ["M9", 404.325, 42.000], ["M9", 404.325, 44.000], ["M9", 404.325, 46.000], ["M9", 404.325, 48.000], ["M9", 404.325, 50.000], ["M9", 404.325, 52.000], ["M9", 404.325, 54.000], ["M9", 404.325, 56.000], ["M9", 404.325, 58.000], ["M9", 398.075, 42.000], ["M9", 398.075, 44.000], ["M9", 398.075, 46.000], ["M9", 398.075, 48.000], ["M9", 398.075, 50.000], ["M9", 398.075, 52.000], ["M9", 398.075, 54.000], ["M9", 398.075, 56.000], ["M9", 398.075, 58.000]]
# End of bump feed points
