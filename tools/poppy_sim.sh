#!/bin/sh
# poppy sim in four states: poppy_sim.sh rtl|netlist FILELIST TOP LOG [PLUSARG ...]
set -u
kind=$1
files=$2
top=$3
log=$4
shift 4

# The kit's specify blocks hold zero delays, and their timing checks mean nothing without SDF.
case $kind in
    rtl) options="" ;;
    netlist) options="-nospecify" ;;
    *) echo "poppy_sim.sh: kind $kind is neither rtl nor netlist" >&2; exit 2 ;;
esac

command -v poppy > /dev/null || { echo "poppy_sim.sh: poppy not found" > "$log"; exit 2; }
poppy sim $options -f "$files" --top "$top" --seed 1 --threads 4 --build-threads 4 "$@" > "$log" 2>&1
