#!/usr/bin/env bash
# ====================================================================
# check_installed.sh   Tools that the flow and its checks need
# ====================================================================
status=0
for tool in gatesyn laypnr eqcheck poppy signoff verilator openroad klayout; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
