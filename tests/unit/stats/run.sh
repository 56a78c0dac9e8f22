#!/bin/sh
# Builds the vectors from the reference model and runs the statistics and steering testbench in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/stats/unit}
cells=$here/icg_cell.v

mkdir -p "$work"
python3 "$here/make_vectors.py" "$work/vectors"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module stats_tb -Mdir "$work/obj" -o stats_tb \
    "$here/stats_tb.sv" \
    "$root/rtl/umx_stats.sv" "$root/rtl/umx_stats_instant.sv" "$root/rtl/umx_stats_hop.sv" \
    "$root/rtl/umx_stats_recursion.sv" "$root/rtl/umx_stats_encode.sv" \
    "$root/rtl/umx_steer.sv" "$root/rtl/umx_steer_log.sv" \
    "$root/rtl/umx_ram256x64.sv" "$root/rtl/macros/fakeram_256x64.v" "$root/rtl/umx_clock_gate.sv" \
    "$cells" > "$work/build.log"

"$work/obj/stats_tb" +vectors="$work/vectors"

# Each comparison must fail once on a bad vector or a wrong latency
for name in beats steer spectrum; do
    python3 "$here/make_vectors.py" "$work/bad_$name" --corrupt "$name"
    if "$work/obj/stats_tb" +vectors="$work/bad_$name" > "$work/bad_$name.log" 2>&1; then
        echo "FAIL: a flipped bit in $name.hex was not caught"
        exit 1
    fi
done
for setting in beat_latency=8 steer_latency=10 spectrum_latency=16; do
    if "$work/obj/stats_tb" +vectors="$work/vectors" +$setting > "$work/bad_$setting.log" 2>&1; then
        echo "FAIL: a wrong $setting was not caught"
        exit 1
    fi
done

# Back-to-back passes make the bin memory's write and read meet, which the testbench must flag
python3 "$here/make_vectors.py" "$work/bad_gap" --pass-gap 0
if "$work/obj/stats_tb" +vectors="$work/bad_gap" > "$work/bad_gap.log" 2>&1 || ! grep -q "read and write in one cycle" "$work/bad_gap.log"; then
    echo "FAIL: passes without a gap were not flagged"
    exit 1
fi
echo "PASS: every comparison failed on its bad input"
