#!/usr/bin/env bash
# ====================================================================
# grade_config_bad_inputs.sh   The grade named by the sign-off
#                              configurations, and broken copies
# ====================================================================
# The 1.0 GHz configurations must name grade 1g0 in every mode and the
# 1.15 GHz ones 1g15.  Copies with a mode's TRF_GRADE removed, set to the
# other grade, or without modes must each fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
check=scripts/grade_config_check.py

if python3 $check 1g0 signoff/trf_tile.toml signoff/trf_top.toml \
   && python3 $check 1g15 signoff/trf_tile_1g15.toml signoff/trf_top_1g15.toml; then
    echo "PASS  the committed configurations name their grades"
else
    echo "FAIL  a committed configuration does not name its grade"
    status=1
fi

# expect_fail NAME MESSAGE FILE
expect_fail() {
    if python3 $check 1g0 "$3" > "$work/log" 2>&1; then
        echo "FAIL  $1: the check passed a broken copy"
        status=1
    elif grep -q "$2" "$work/log"; then
        echo "PASS  $1: $(grep -m1 '^FAIL' "$work/log")"
    else
        echo "FAIL  $1: wrong message"
        cat "$work/log"
        status=1
    fi
}

sed 's/, TRF_GRADE = "1g0"//' signoff/trf_top.toml > "$work/no_grade.toml"
expect_fail "mode without TRF_GRADE" "sets no TRF_GRADE" "$work/no_grade.toml"
sed '0,/TRF_GRADE = "1g0"/s//TRF_GRADE = "1g15"/' signoff/trf_tile.toml > "$work/other_grade.toml"
expect_fail "mode of the other grade" "not '1g0'" "$work/other_grade.toml"
grep -v '^\[\[mode\]\]' signoff/trf_tile.toml | grep -v '^name = \|^sdc  = \|^vars = ' > "$work/no_modes.toml"
expect_fail "no modes" "no \[\[mode\]\] entries" "$work/no_modes.toml"
expect_fail "missing file" "cannot read" "$work/none.toml"
exit $status
