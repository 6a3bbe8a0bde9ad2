#!/usr/bin/env bash
# ====================================================================
# run_ci.sh   Landing checks, one line per step
# ====================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# step NAME COMMAND...: runs the command, logs it and counts the result
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), log $out/$name.log"
        tail -n 15 "$out/$name.log" | sed 's/^/      /'
    fi
}


# Elaboration guard on the bank depth
step elab_bank_rows tclsh tests/elab/bank_rows.tcl

# Function of both levels
step top_function  signoff run signoff/trf_top.toml  --only lock,design,bench,coverage,mutants --out "$out/top_function"
step tile_function signoff run signoff/trf_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile_function"

# scan_out of the RTL at the top's ports, low in both modes, against
# copies with the tile's or the top's tie set high
step scan_out_rtl make check-scan-out-rtl

# Sign-off configurations name their grades
step grade_config_bad_inputs tests/targets/grade_config_bad_inputs.sh

# The 1.15 GHz grade's sign-off function checks on the one RTL, the
# locked bench on the RTL and on its copy without the broadcast term, the
# input gate bench on the RTL, its mutants and the ungated copy, and the
# grade's synthesis and placement
step grade_function signoff run signoff/trf_top_1g15.toml --only lock,design,bench,coverage,mutants --out "$out/grade_function"
step rtl_bench make rtl-bench
step gate_bench make gate-bench
step grade_tile_flow make grade-1g15-make GRADE_TARGET=tile-scan-stitch
step grade_tile_equivalence make grade-1g15-make GRADE_TARGET=tile-equivalence
step grade_power_bad_inputs tests/targets/grade_power_bad_inputs.sh
step power_split_bad_inputs tests/targets/power_split_bad_inputs.sh

# Tile flow through global placement and scan stitching
step tile_flow make tile-scan-stitch

# The tile's floorplan stops on any width but the outline's
step tile_width_bad_input bash -c '! make tile-floorplan CORE_SITES=900 TILE_DIR=build/ci/width_bad > build/ci/width_bad.log 2>&1 \
    && grep -q "not the tile outline" build/ci/width_bad/logs/1_floorplan.log \
    && grep -m1 "not the tile outline" build/ci/width_bad/logs/1_floorplan.log'

# Equivalence of the stitched netlist with the RTL
step tile_equivalence make tile-equivalence

# Constraints and taps before routing
step tile_early make tile-signoff-early-gpl
step top_early  make top-signoff-early-synth

# Floorplan and scan targets of the placed tile
step tile_targets python3 scripts/check_targets.py tile build/trf_tile/5_scan_stitch.def
step tile_targets_bad_inputs tests/targets/bad_inputs.sh build/trf_tile/5_scan_stitch.def

# South band check of the top against its broken inputs
step band_bad_inputs tests/targets/band_bad_inputs.sh
step pins_bad_inputs tests/targets/pins_bad_inputs.sh
step census_bad_inputs tests/targets/census_bad_inputs.sh

# The README stays short
step readme_length tests/targets/readme_length.sh

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
