#!/usr/bin/env bash
# ====================================================================
# scan_out_bench.sh   scan_out of the RTL at the ports of trf_top, on
#                     the RTL and on copies whose scan_out ties are high
# ====================================================================
# Every run of tests/scan/rtl_scan_out_tb.sv must pass on the RTL.  Two
# copies, each with one line changed, must fail every run with a BENCH
# FAIL line that names scan_out bits: the tile's tie of its four chain
# outputs, seen at scan_out[31:0], and the top's tie of its own four,
# seen at scan_out[35:32].
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:?usage: tests/targets/scan_out_bench.sh BUILD_DIR}
mkdir -p "$build" && build=$(cd "$build" && pwd) || { echo "FAIL  cannot use $build"; exit 1; }

cells=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL  no cell models at $cells"; exit 1; }

bench=tests/scan/rtl_scan_out_tb.sv
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        design.json) || { echo "FAIL  cannot read design.json"; exit 1; }
runs=("+seed=1" "+seed=2 +cycles=600")
status=0

# simulate LABEL FILES RUN sets code, log and result (the BENCH line,
# empty if the run did not reach it)
simulate() {
    local label=$1 list=$2 run=$3
    log=$build/${label}_$(echo "$run" | tr -c 'a-z0-9\n' _).log
    THREADS=2 SIM_CELLS=$cells timeout 300 tools/simulate.sh rtl_scan_out_tb $list $bench $run > "$log" 2>&1
    code=$?
    result=$(grep -m1 '^BENCH ' "$log")
}

# The RTL: every run passes
for run in "${runs[@]}"; do
    simulate rtl "$files" "$run"
    if [ $code = 0 ] && [[ $result == "BENCH PASS"* ]]; then
        echo "PASS  RTL, $run: $result"
    else
        echo "FAIL  RTL, $run (exit $code): ${result:-no BENCH line}, log $log"
        status=1
    fi
done

# broken NAME SOURCE SED BITS: a copy of SOURCE with the one line that SED
# changes must fail every run, with exactly the scan_out bits BITS (hex)
broken() {
    local name=$1 source=$2 edit=$3 bits=$4 copy run
    copy=$build/$name/$(basename "$source")
    mkdir -p "$build/$name"
    case " $files " in
        *" $source "*) ;;
        *) echo "FAIL  $name: $source is not in the design's file list"; status=1; return ;;
    esac
    sed "$edit" "$source" > "$copy"
    if [ "$(diff "$source" "$copy" | grep -c '^>')" != 1 ]; then
        echo "FAIL  $name: the edit did not change exactly one line of $source"
        status=1
        return
    fi
    for run in "${runs[@]}"; do
        simulate "$name" "${files/$source/$copy}" "$run"
        if [ $code != 0 ] && [[ $result == "BENCH FAIL scan_out: "* ]] && [[ $result == *" bits $bits, "* ]]; then
            echo "PASS  $name, $run fails as it must: $result"
        elif [ $code = 0 ] && [[ $result == "BENCH PASS"* ]]; then
            echo "FAIL  $name, $run passed the bench"
            status=1
        else
            echo "FAIL  $name, $run (exit $code): ${result:-no BENCH line}, expected bits $bits, log $log"
            status=1
        fi
    done
}

broken tile_tie_high rtl/trf_tile.sv "s/^  assign scan_out = '0;/  assign scan_out = '1;/" 0ffffffff
broken top_tie_high rtl/trf_top.sv \
    "s/^  assign scan_out\[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS\] = '0;/  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '1;/" f00000000

exit $status
