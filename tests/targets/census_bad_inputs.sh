#!/usr/bin/env bash
# ====================================================================
# census_bad_inputs.sh   Layout census against broken inputs
# ====================================================================
# A layout of five cells and one hold chain passes, and each broken
# copy must fail with the named error.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# --------------------------------------------------------------------
# Small layout
# --------------------------------------------------------------------

cat > "$work/small.def" <<'EOF'
VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_a.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_b.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( u_a.q\[0\]$_DFF_P_ QN ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - n3 ( hold2 Y ) ( u_b.q\[0\]$_DFF_P_ SI )
      ( _1_ A ) + USE SIGNAL ;
END NETS
END DESIGN
EOF

printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$work/small.tsv"
printf '%s\t%s\t1e-7\t2e-8\t1e-9\t1.21e-7\n' \
    _1_ INVx1_ASAP7_75t_R \
    'u_a.q[0]$_DFF_P_' SDFHx1_ASAP7_75t_R \
    'u_b.q[0]$_DFF_P_' SDFHx1_ASAP7_75t_R \
    hold1 BUFx2_ASAP7_75t_R \
    hold2 BUFx2_ASAP7_75t_R >> "$work/small.tsv"
printf 'FILLER_0_1\tFILLER_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n' >> "$work/small.tsv"

printf 'worst_hold_ps\t4.0\nhold1\ttimed\nend\t1\n' > "$work/status.tsv"

cat > "$work/paths.json" <<'EOF'
{"checks": [
{
  "startpoint": "u_a.q[0]$_DFF_P_/QN",
  "endpoint": "u_b.q[0]$_DFF_P_/SI",
  "source_clock_path": [{"pin": "clk", "arrival": 0.0}, {"pin": "u_a.q[0]$_DFF_P_/CLK", "arrival": 1.0e-10}],
  "source_path": [{"pin": "u_a.q[0]$_DFF_P_/QN", "arrival": 1.3e-10}, {"pin": "hold1/A", "arrival": 1.3e-10}],
  "target_clock_path": [{"pin": "clk", "arrival": 0.0}, {"pin": "u_b.q[0]$_DFF_P_/CLK", "arrival": 1.2e-10}],
  "crpr": -2.0e-12,
  "slack": 4.0e-12
}
]
}
EOF

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

# run DEF POWER: the census report of one copy
run() {
    python3 scripts/census.py report --design small --def "$1" --power "$2" \
        --status "$work/status.tsv" --paths "$work/paths.json" --out "$work/out" > "$work/log" 2>&1
}

expect_fail() {
    local name=$1 def=$2 power=$3 pattern=$4
    if run "$def" "$power"; then
        echo "FAIL  $name: the census passed a broken input"
        status=1
    elif grep -q "$pattern" "$work/log"; then
        echo "PASS  $name: $(grep -m1 "$pattern" "$work/log")"
    else
        echo "FAIL  $name: expected '$pattern'"
        cat "$work/log"
        status=1
    fi
}

# Good layout
run "$work/small.def" "$work/small.tsv" || { cat "$work/log"; echo "FAIL  good layout"; exit 1; }
grep -q "^own_total,5," "$work/out/small.csv" || { cat "$work/out/small.csv"; echo "FAIL  good layout count"; exit 1; }
grep -q "^SDFHx1,SI,scan_flop,1$" "$work/out/small_hold_ends.csv" || { echo "FAIL  good layout hold end"; exit 1; }
echo "PASS  good layout: $(grep 'placed cells' "$work/log" | sed 's/^ *//')"

# A component line without its closing semicolon
sed 's/^\(    - hold2 .*\) ;$/\1/' "$work/small.def" > "$work/open.def"
expect_fail component_line "$work/open.def" "$work/small.tsv" "COMPONENTS line 5 not understood"

# No leakage column
cut -f1-4,6 "$work/small.tsv" > "$work/no_leakage.tsv"
expect_fail power_column "$work/small.def" "$work/no_leakage.tsv" "no column leakage_w"

# An instance of the layout missing, and one that the layout lacks
grep -v '^hold2' "$work/small.tsv" > "$work/short.tsv"
expect_fail power_missing "$work/small.def" "$work/short.tsv" "lacks 1 of the DEF.s instances, first hold2"
cp "$work/small.tsv" "$work/extra.tsv"
printf 'hold9\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n' >> "$work/extra.tsv"
expect_fail power_extra "$work/small.def" "$work/extra.tsv" "names 1 instances that the DEF lacks, first hold9"

# Missing files
expect_fail no_def "$work/none.def" "$work/small.tsv" "none.def: no such file"
expect_fail no_power "$work/small.def" "$work/none.tsv" "none.tsv: no such file"
if make --no-print-directory census CENSUS_DIR="$work/make" CENSUS_TILE_DEF="$work/none.def" > "$work/log" 2>&1; then
    echo "FAIL  make_missing: the census target passed a missing input"
    status=1
elif grep -q "missing $work/none.def" "$work/log"; then
    echo "PASS  make_missing: $(grep -m1 missing "$work/log")"
else
    echo "FAIL  make_missing: expected 'missing $work/none.def'"
    cat "$work/log"
    status=1
fi

exit $status
