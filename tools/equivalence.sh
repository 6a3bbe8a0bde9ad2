#!/bin/sh
# ====================================================================
# equivalence.sh   eqcheck of a scan-stitched netlist against RTL
# ====================================================================
# The reference and the netlist copy both lose scan_out, and scan_en is
# held low.  eqcheck refuses a path through a symbolic link and inputs in
# its working folder, so it runs in the real folder on inputs one below.

set -e
top=$1 netlist=$2 stages=$3 work=$4
shift 4

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Reference and netlist copy
libs=""
for lib in $LIB_FILES_SS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$top" $libs --remove-port scan_out -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
python3 tools/remove_ports.py scan_out "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for lib in $LIB_FILES_SS; do printf "%s'%s'" "$separator" "$lib"; separator=", "; done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
exit $status
