#!/usr/bin/env bash
# ====================================================================
# grade_power_bad_inputs.sh   Grade power check on broken runs
# ====================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/grade_power
status=0

# run NAME EXPECTED TILE TOP [OPTIONS]: EXPECTED is pass, open:TEXT for a
# pending miss that must pass with TEXT, or a text the failure must hold
run() {
    local name=$1 expected=$2 tile=$3 top=$4
    shift 4
    local output
    local base=(--base-tile "$cases/base_tile" --base-top "$cases/base_top")
    # Release 1.2's figures typed in, in place of its runs
    [[ " $* " == *" --base-leakage "* ]] && base=()
    output=$(python3 scripts/grade_power.py --tile "$cases/$tile" --top "$cases/$top" \
             "${base[@]}" "$@" 2>&1)
    local result=$?
    if [ "$expected" = pass ]; then
        [ $result = 0 ] && echo "PASS  $name: passes" || { echo "FAIL  $name: failed a good input"; echo "$output"; status=1; }
    elif [[ $expected == open:* ]]; then
        if [ $result = 0 ] && grep -q "${expected#open:}" <<< "$output"; then
            echo "PASS  $name: $(grep -m1 "${expected#open:}" <<< "$output")"
        else
            echo "FAIL  $name: did not pass with '${expected#open:}'"; echo "$output"; status=1
        fi
    elif [ $result != 0 ] && grep -q "$expected" <<< "$output"; then
        echo "PASS  $name: $(grep -m1 "$expected" <<< "$output")"
    else
        echo "FAIL  $name: did not fail with '$expected'"; echo "$output"; status=1
    fi
}

run good          pass                      ok_tile   ok_top
run tile_leakage  "tile leakage"            leak_tile ok_top
run block_power   "block power"             ok_tile   power_top
run top_slvt      "top SLVT"                ok_tile   slvt_top
run missing_run   "No such file"            ok_tile   no_such_run
run good_targets  pass                      ok_tile   ok_top --tile-power-max 4.0 --top-power-max 13.0 \
                                                             --previous 0.05,0.12,0.52
run tile_power    "tile power"              ok_tile   ok_top --tile-power-max 3.9
run top_power     "top's own power"         ok_tile   ok_top --top-power-max 12.9
run leakage_rise  "top leakage"             ok_tile   ok_top --previous 0.05,0.11,0.52
run previous_bad  "not three numbers"       ok_tile   ok_top --previous 0.05,0.12
run pending_open  "open:OPEN  top leakage"  ok_tile   ok_top --previous 0.05,0.11,0.52 --pending "$cases/pending_top"
run pending_stale "names no miss"           ok_tile   ok_top --pending "$cases/pending_top"
run typed_good    pass                      ok_tile   ok_top --base-leakage 0.0305,0.0956,0.339 \
                                                             --base-power 3.490,11.293,39.213
run typed_leakage "tile leakage"            leak_tile ok_top --base-leakage 0.0305,0.0956,0.339 \
                                                             --base-power 3.490,11.293,39.213 --ceiling 1.05
run typed_short   "is not three numbers"    ok_tile   ok_top --base-leakage 0.0305,0.0956 \
                                                             --base-power 3.490,11.293,39.213
run typed_both    "not both"                ok_tile   ok_top --base-leakage 0.0305,0.0956,0.339 \
                                                             --base-power 3.490,11.293,39.213 --base-tile "$cases/base_tile"
run prefix_open   "open:OPEN  top leakage"  ok_tile   ok_top --previous 0.05,0.11,0.52 --pending "$cases/pending_top_1g0" \
                                                             --key-prefix power-1g0
run prefix_other  "top leakage"             ok_tile   ok_top --previous 0.05,0.11,0.52 --pending "$cases/pending_top" \
                                                             --key-prefix power-1g0
exit $status
