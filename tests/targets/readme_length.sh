#!/usr/bin/env bash
# ====================================================================
# readme_length.sh   README within 150 lines, and a long copy refused
# ====================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

limit=150
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# check FILE prints the verdict and returns its status
check() {
    local lines
    lines=$(wc -l < "$1") || return 1
    if [ "$lines" -le $limit ]; then
        echo "PASS  $1: $lines lines, at most $limit"
    else
        echo "FAIL  $1: $lines lines, over $limit"
        return 1
    fi
}

status=0
check README.rst || status=1

# A copy one line over must fail
{ cat README.rst; yes '' | head -n $((limit + 1)); } | head -n $((limit + 1)) > "$work/long.rst"
if check "$work/long.rst" > "$work/log"; then
    echo "FAIL  a copy of $(wc -l < "$work/long.rst") lines passed"
    status=1
else
    echo "PASS  a copy of $(wc -l < "$work/long.rst") lines fails: $(cat "$work/log")"
fi
exit $status
