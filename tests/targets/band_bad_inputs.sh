#!/usr/bin/env bash
# ====================================================================
# band_bad_inputs.sh   South band check against broken inputs
# ====================================================================
# A small band of four gcell rows passes, and each broken copy must
# fail with the named layer over or with an input error.
set -euo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/band
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

run() {
    python3 scripts/band_capacity.py "$1" "$2" > "$work/log" 2>&1
}

expect_fail() {
    local name=$1 def=$2 guide=$3 pattern=$4
    if run "$def" "$guide"; then
        echo "FAIL  $name: the check passed a broken input"
        status=1
    elif grep -q "$pattern" "$work/log"; then
        echo "PASS  $name: $(grep -m1 "$pattern" "$work/log")"
    else
        echo "FAIL  $name: expected '$pattern'"
        cat "$work/log"
        status=1
    fi
}

# Good band
run $cases/small.def $cases/small.guide || { cat "$work/log"; echo "FAIL  good band"; exit 1; }
echo "PASS  good band: $(grep edges_over "$work/log")"

# Twelve more nets through the M2 edges of the second row
cp $cases/small.guide "$work/crowded.guide"
for k in $(seq 12); do
    printf 'extra_%d\n(\n0 570 3420 1140 M2\n)\n' "$k" >> "$work/crowded.guide"
done
expect_fail crowded_m2 $cases/small.def "$work/crowded.guide" "^over M2"

# Judged against a start, the crowded band passes while no changed net
# crosses an over edge, and fails once one does
if python3 scripts/band_capacity.py $cases/small.def "$work/crowded.guide" --base "$work/crowded.guide" > "$work/log" 2>&1; then
    echo "PASS  unchanged crowded band against its start: $(grep edges_over_crossed "$work/log")"
else
    echo "FAIL  unchanged crowded band against its start"
    cat "$work/log"
    status=1
fi
cp "$work/crowded.guide" "$work/changed.guide"
printf 'changed_net\n(\n0 570 3420 1140 M2\n)\n' >> "$work/changed.guide"
if python3 scripts/band_capacity.py $cases/small.def "$work/changed.guide" --base "$work/crowded.guide" > "$work/log" 2>&1; then
    echo "FAIL  changed_net: the check passed a change across an over edge"
    status=1
elif grep -q "change 1: changed_net" "$work/log"; then
    echo "PASS  changed_net: $(grep -m1 "change 1" "$work/log")"
else
    echo "FAIL  changed_net: expected 'change 1: changed_net'"
    cat "$work/log"
    status=1
fi

# A wide M4 strap over the third row takes its tracks
sed 's|^      NEW M5 120 |      NEW M4 570 + SHAPE STRIPE ( 0 1425 ) ( 5700 1425 )\n&|' $cases/small.def > "$work/strap.def"
expect_fail strap_m4 "$work/strap.def" $cases/small.guide "^over M4"

# No guides, and a line that is not a guide
expect_fail no_guides $cases/small.def "$work/missing.guide" "No such file"
sed 's/^570 1140 5130 1710 M4$/570 1140 M4/' $cases/small.guide > "$work/broken.guide"
expect_fail broken_guide $cases/small.def "$work/broken.guide" "not understood"

exit $status
