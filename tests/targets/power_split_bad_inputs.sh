#!/usr/bin/env bash
# ====================================================================
# power_split_bad_inputs.sh   Power split check on broken inputs
# ====================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/power_split
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# run NAME EXPECTED NETLIST POWER: EXPECTED is pass or a text the failure must hold
run() {
    local name=$1 expected=$2 netlist=$3 power=$4
    local output
    output=$(python3 scripts/power_split.py --netlist "$cases/$netlist" --power "$cases/$power" \
             --label "$name" --out "$work/$name.rst" --json "$work/$name.json" 2>&1)
    local result=$?
    if [ "$expected" = pass ]; then
        if [ $result = 0 ] && grep -q '^PASS' <<< "$output"; then
            echo "PASS  $name: passes"
        else
            echo "FAIL  $name: failed a good input"; echo "$output"; status=1
        fi
        last_output=$output
    elif [ $result != 0 ] && grep -q "^FAIL.*$expected" <<< "$output"; then
        echo "PASS  $name: $(grep -m1 "$expected" <<< "$output")"
    else
        echo "FAIL  $name: did not fail with '$expected'"; echo "$output"; status=1
    fi
}

# --------------------------------------------------------------------
# Good tile
# --------------------------------------------------------------------

run good pass good.v good.tsv

# Figures in mW, worked out by hand from good.tsv
while IFS= read -r row; do
    if grep -qxF "$row" <<< "$last_output"; then
        echo "PASS  good: $(sed 's/ *$//' <<< "${row:5:34}")"
    else
        echo "FAIL  good: no row '$row'"; status=1
    fi
done <<'EOF'
1    Load and writeback data registers        2     0.200      0.040   0.0020    0.242    27.9
2    Fan-out cone of the data registers       3     0.030      0.090   0.0030    0.123    14.2
3    Bank storage flops                       1     0.080      0.010   0.0020    0.092    10.6
4    Clock gates of the input registers       1     0.020      0.010   0.0010    0.031     3.6
5    Clock network and bank clock gates       3     0.090      0.120   0.0030    0.213    24.6
6    Everything else                          7     0.110      0.050   0.0050    0.165    19.1
1-3  Parts 1 to 3                             6     0.310      0.140   0.0070    0.457    52.8
All  Tile                                    17     0.530      0.320   0.0160    0.866   100.0
EOF

# --------------------------------------------------------------------
# Broken inputs
# --------------------------------------------------------------------

run missing_netlist  "No such file"             no_such.v   good.tsv
run missing_power    "No such file"             good.v      no_such.tsv
run unreadable_power "Is a directory"           good.v      .
run columns          "5 columns, expected 6"    good.v      columns.tsv
run number           "_2_ is not a number"      good.v      number.tsv
run row_sum          "not the sum of its parts" good.v      sum.tsv
run extra_instance   "_9_ .* is not in"         good.v      extra.tsv
run missing_instance "rebuffer1 .* has no line" good.v      missing.tsv
run no_input         "no input register found"  no_input.v  no_input.tsv
run netlist_syntax   "syntax.v:64: cannot read" syntax.v    good.tsv
exit $status
