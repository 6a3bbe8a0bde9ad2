#!/bin/sh
# ====================================================================
# simulate.sh   Four-state simulation of a bench with netlists
# ====================================================================
# Takes the bench's top, its sources and plusargs, with the cell models
# in SIM_CELLS and the macros in SIM_DEFINES.

set -e
top=$1
shift

# Zero-delay netlists, so the models' specify blocks are left out
options="--threads ${THREADS:-2} --build-threads ${THREADS:-2} -nospecify"
for model in $SIM_CELLS; do options="$options -v $model"; done
for macro in $SIM_DEFINES; do options="$options -D$macro"; done

exec poppy sim $options --top "$top" "$@"
