#!/usr/bin/env bash
# ====================================================================
# gate_bench.sh   Input gate bench on the RTL, its mutants and the
#                 committed ungated copy
# ====================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:?usage: tests/targets/gate_bench.sh BUILD_DIR}
mkdir -p "$build" && build=$(cd "$build" && pwd) || { echo "FAIL  cannot use $build"; exit 1; }

cells=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL  no cell models at $cells"; exit 1; }

bench="model/trf_ref_model.sv tb/trf_tb_input_gate.sv"
input=rtl/trf_tile_input.sv
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        design.json) || { echo "FAIL  cannot read design.json"; exit 1; }
case " $files " in
    *" $input "*) ;;
    *) echo "FAIL  $input is not in the design's file list"; exit 1 ;;
esac

cases=("+test=p1 +seed=1" "+test=wb_broadcast +seed=2" "+test=replay_broadcast +seed=3"
       "+test=two_tiles +seed=4" "+test=first_load +seed=5" "+test=reset_load +seed=6"
       "+test=random +seed=7" "+test=random +seed=8")
status=0

# --------------------------------------------------------------------
# One simulation
# --------------------------------------------------------------------

# simulate LABEL FILES RUN sets code, seconds, log and result (the BENCH
# line, empty if the run did not reach it)
simulate() {
    local label=$1 list=$2 run=$3 start
    log=$build/${label}_$(echo "$run" | tr -c 'a-z0-9\n' _).log
    start=$(date +%s.%N)
    THREADS=2 SIM_CELLS=$cells timeout 120 tools/simulate.sh trf_tb_input_gate $list $bench $run > "$log" 2>&1
    code=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    result=$(grep -m1 '^BENCH ' "$log")
}

# --------------------------------------------------------------------
# The RTL: every case passes
# --------------------------------------------------------------------

for run in "${cases[@]}"; do
    simulate rtl "$files" "$run"
    if [ $code = 0 ] && [[ $result == "BENCH PASS"* ]]; then
        echo "PASS  RTL, $run ($seconds s): $result"
    else
        echo "FAIL  RTL, $run ($seconds s, exit $code): ${result:-no BENCH line}, log $log"
        status=1
    fi
done

# --------------------------------------------------------------------
# Broken input stages: each must fail
# --------------------------------------------------------------------

# Error count of one check in a BENCH FAIL line
count() {
    local number
    number=$(sed -n "s/.*[ (]$1 \([0-9][0-9]*\)[,)].*/\1/p" <<< "$2")
    echo "${number:-0}"
}

# expect_caught LABEL DESCRIPTION FILES CHECK needs a BENCH FAIL in at
# least one run, and errors of CHECK (case, model, gate or capture) where
# CHECK is given
expect_caught() {
    local label=$1 text=$2 list=$3 check=$4 caught=() broken=0 run kind name
    declare -A found=([case]=0 [model]=0 [gate]=0 [capture]=0 [setup]=0)
    for run in "${cases[@]}"; do
        simulate "$label" "$list" "$run"
        if [ $code != 0 ] && [[ $result == "BENCH FAIL"* ]]; then
            name=${run#+test=}
            caught+=("${name/ +seed=/ seed }")
            for kind in "${!found[@]}"; do
                found[$kind]=$((found[$kind] + $(count "$kind" "$result")))
            done
            echo "      caught  $run ($seconds s): $result"
        elif [ $code = 0 ] && [[ $result == "BENCH PASS"* ]]; then
            echo "      missed  $run ($seconds s)"
        else
            echo "      broken  $run ($seconds s, exit $code): ${result:-no BENCH line}, log $log"
            broken=1
        fi
    done
    local checks="case ${found[case]}, model ${found[model]}, gate ${found[gate]}, capture ${found[capture]}, setup ${found[setup]}"
    if [ $broken = 1 ]; then
        echo "FAIL  $text: a run did not finish"
        status=1
    elif [ ${#caught[@]} = 0 ]; then
        echo "FAIL  $text: survived every case"
        status=1
    elif [ -n "$check" ] && [ "${found[$check]}" = 0 ]; then
        echo "FAIL  $text: caught, but not by the $check check ($checks)"
        status=1
    else
        echo "PASS  $text: caught by $(IFS=,; echo "${caught[*]}" | sed 's/,/, /g') ($checks)"
    fi
}

# mutant NAME DESCRIPTION FILE SED CHECK builds a copy of one RTL file
# with the one line that SED changes
mutant() {
    local name=$1 text=$2 source=$3 edit=$4 check=$5 copy
    copy=$build/$name/$(basename "$source")
    mkdir -p "$build/$name"
    sed "$edit" "$source" > "$copy"
    if [ "$(diff "$source" "$copy" | grep -c '^>')" != 1 ]; then
        echo "FAIL  $text: the edit did not change exactly one line"
        status=1
        return
    fi
    expect_caught "$name" "$text" "${files/$source/$copy}" "$check"
}

write=rtl/trf_tile_write.sv
mutant mutant_a "mutant a, load gate drops configuration packets" "$input" \
    "s/^  assign ld_enable = ld_valid;/  assign ld_enable = ld_valid \& (ld_row != 5'd31);/" ""
mutant mutant_b "mutant b, writeback gate without the replay" "$input" \
    "s/^  assign wb_enable = wb_valid;/  assign wb_enable = wb_new_valid;/" ""
mutant mutant_c "mutant c, writeback gate without the new writeback" "$input" \
    "s/^  assign wb_enable = wb_valid;/  assign wb_enable = wb_rep_valid;/" ""
mutant mutant_d "mutant d, load register ungated" "$input" \
    "s/^  assign ld_enable = ld_valid;/  assign ld_enable = 1'b1;/" gate
mutant mutant_e "mutant e, write select never returns to the writeback" "$write" \
    "s/^  assign select_load = ld_valid_q | (!wb_valid_q \& select_load_q);/  assign select_load = ld_valid_q | select_load_q;/" ""

# The committed ungated copy of the input stage (tests/broken/ungated),
# whose input registers take every row as release 1.3's did.  It must
# differ from the RTL in the two gate enables alone, so that it follows
# the RTL.
ungated=tests/broken/ungated/trf_tile_input.sv
changed=$(diff "$input" "$ungated" | grep -c '^>')
if [ ! -f "$ungated" ] || [ "$changed" != 2 ] || [ "$(diff "$input" "$ungated" | grep '^>' | grep -c "= 1'b1;  // broken copy")" != 2 ]; then
    echo "FAIL  $ungated is not the RTL with its two gate enables tied high (lines changed: $changed)"
    status=1
else
    expect_caught ungated "committed ungated copy of the input stage" "${files/$input/$ungated}" gate
fi

exit $status
