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

# Function of the 1.2.1 change on its patched copy, and its generated
# sign-off configuration against its generator
step eco_source make eco-source
step eco_function signoff run signoff/trf_top_eco1.toml --only lock,design,bench,coverage,mutants --out "$out/eco_function"
step grade_config_bad_inputs tests/targets/grade_config_bad_inputs.sh
step eco_config bash -c 'python3 scripts/eco_config.py signoff/trf_top.toml "$0" && diff -u signoff/trf_top_eco1.toml "$0"' "$out/trf_top_eco1.toml"

# Function of the 1.15 GHz grade: its sign-off's function checks, the
# locked bench on its RTL and on 1.2's, and its synthesis and placement
step grade_function signoff run signoff/trf_top_1g15.toml --only lock,design,bench,coverage,mutants --out "$out/grade_function"
step grade_bench make grade-bench
step grade_tile_flow make grade-1g15-make GRADE_TARGET=tile-scan-stitch
step grade_tile_equivalence make grade-1g15-make GRADE_TARGET=tile-equivalence
step grade_power_bad_inputs tests/targets/grade_power_bad_inputs.sh
step grade_gate_bench make grade-gate-bench
step power_split_bad_inputs tests/targets/power_split_bad_inputs.sh

# Tile flow through global placement and scan stitching
step tile_flow make tile-scan-stitch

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

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
