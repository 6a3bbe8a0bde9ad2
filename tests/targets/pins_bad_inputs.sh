#!/usr/bin/env bash
# ====================================================================
# pins_bad_inputs.sh   LEF pin check against broken abstracts
# ====================================================================
# The committed abstracts pass against their 1.0 references, and each
# broken copy of the tile's abstract must fail with the named message.
set -euo pipefail
cd "$(dirname "$0")/../.."

tile=views/trf_tile/trf_tile.lef
top=views/trf_top/trf_top.lef
tile_reference=views/reference/trf_tile_1_0.pins
top_reference=views/reference/trf_top_1_0.pins
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

run() {
    python3 scripts/lef_pins.py compare "$1" "$2" > "$work/log" 2>&1
}

expect_pass() {
    local name=$1 reference=$2 lef=$3
    if run "$reference" "$lef"; then
        echo "PASS  $name: $(sed -n 's/^PASS  //p' "$work/log")"
    else
        echo "FAIL  $name: the check failed a good abstract"
        cat "$work/log"
        status=1
    fi
}

expect_fail() {
    local name=$1 reference=$2 lef=$3 pattern=$4
    if [ "$lef" != $tile ] && [ -f "$lef" ] && cmp -s $tile "$lef"; then
        echo "FAIL  $name: the edit changed nothing"
        status=1
    elif run "$reference" "$lef"; then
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

# Committed abstracts
expect_pass tile_1_0 $tile_reference $tile
expect_pass top_1_0 $top_reference $top

# Coordinates written with four decimals are the same shapes
awk '$1 == "RECT" { printf "        RECT %.4f %.4f %.4f %.4f ;\n", $2, $3, $4, $5; next } { print }' \
    $tile > "$work/decimals.lef"
expect_pass four_decimals $tile_reference "$work/decimals.lef"

# Clock pin one M3 track (0.036 um) to the east
awk '/^  PIN clk$/ { pin = 1 } pin && $1 == "RECT" { $2 += 0.036; $4 += 0.036; $0 = "        " $0; pin = 0 } { print }' \
    $tile > "$work/moved.lef"
expect_fail pin_moved $tile_reference "$work/moved.lef" "^FAIL  pin clk moved by 0.036 0:"

# Replica write valid pin removed
awk '/^  PIN wb_rep_valid$/ { skip = 1 } !skip { print } /^  END wb_rep_valid$/ { skip = 0 }' \
    $tile > "$work/removed.lef"
expect_fail pin_removed $tile_reference "$work/removed.lef" "^FAIL  pin removed: wb_rep_valid$"

# Load data bit 0 on M3 in place of M5
sed '/^  PIN ld_data\[0\]$/,/^  END ld_data\[0\]$/ s/LAYER M5 ;/LAYER M3 ;/' $tile > "$work/layer.lef"
expect_fail pin_layer $tile_reference "$work/layer.lef" "^FAIL  pin ld_data\[0\] shape changed:.* LAYER M3 "

# Clock pin as an output
sed '/^  PIN clk$/,/^  END clk$/ s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/' $tile > "$work/direction.lef"
expect_fail pin_direction $tile_reference "$work/direction.lef" "^FAIL  pin clk DIRECTION: reference INPUT, LEF OUTPUT"

# Outline one M5 pitch wider
awk '$1 == "SIZE" { $2 += 0.048; $0 = "  " $0 } { print }' $tile > "$work/size.lef"
expect_fail size $tile_reference "$work/size.lef" "^FAIL  SIZE: reference 51.408 BY"

# Clock pin without its two END lines, and the file cut inside it
awk '/^  PIN / { pin = ($2 == "clk") } pin && $1 == "END" { next } { print }' $tile > "$work/truncated.lef"
expect_fail truncated_pin $tile_reference "$work/truncated.lef" "not understood in PORT of PIN clk"
awk '{ print } /^  PIN clk$/ { pin = 1 } pin && $1 == "RECT" { exit }' $tile > "$work/cut.lef"
expect_fail cut_file $tile_reference "$work/cut.lef" "the file ends inside PORT of PIN clk"

# No MACRO, a reference without pins, and missing files
sed '/^MACRO /,/^END trf_tile$/d' $tile > "$work/no_macro.lef"
expect_fail no_macro $tile_reference "$work/no_macro.lef" "0 MACROs"
grep -v '^PIN ' $tile_reference > "$work/no_pins.pins"
expect_fail reference_no_pins "$work/no_pins.pins" $tile "no PIN record"
expect_fail missing_lef $tile_reference "$work/missing.lef" "No such file"
expect_fail missing_reference "$work/missing.pins" $tile "No such file"

exit $status
