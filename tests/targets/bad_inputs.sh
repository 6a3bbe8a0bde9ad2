#!/usr/bin/env bash
# ====================================================================
# bad_inputs.sh   Target check against deliberately broken layouts
# ====================================================================
# Each case edits a copy of a good placed DEF and expects the target
# check to report exactly the named target as missed.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/trf_tile/5_scan_stitch.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_fail() {
    local name=$1 target=$2 edit=$3
    sed -E "$edit" "$good" > "$work/$name.def"
    if cmp -s "$good" "$work/$name.def"; then
        echo "FAIL  $name: the edit changed nothing"
        status=1
        return
    fi
    if python3 scripts/check_targets.py tile "$work/$name.def" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: the check passed a broken layout"
        status=1
    elif grep -q "^FAIL  $target " "$work/$name.log"; then
        echo "PASS  $name: $(grep "^FAIL  $target " "$work/$name.log")"
    else
        echo "FAIL  $name: expected $target to fail"
        cat "$work/$name.log"
        status=1
    fi
}

# Good layout passes
python3 scripts/check_targets.py tile "$good" > "$work/good.log" || { cat "$work/good.log"; echo "FAIL  good layout"; exit 1; }
echo "PASS  good layout"

# Load valid pin moved to the north edge
expect_fail pin_north pin_sides '/^ *- ld_valid \+ NET/,/;/ s/FIXED \( ([0-9]+) [0-9]+ \)/FIXED ( \1 91000 )/'

# Chain 2 cut at its input
expect_fail chain_cut scan_chains 's/^( *- scan_in\[2\] \( PIN scan_in\[2\] \) \( \S+) SI \)/\1 D )/'

# Read data pin on M7
expect_fail pin_layer pin_layers '/^ *- op_lane_data\[5\] \+ NET/,/;/ s/LAYER M[35]/LAYER M7/'

exit $status
