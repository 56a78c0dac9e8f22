#!/bin/sh
# Ingest and overlap-add unit tests: vectors from the reference model, then each testbench in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/ingest/unit}
status=0

mkdir -p "$work"
python3 "$here/make_vectors.py" "$work/ingest_vectors"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ingest_tb -Mdir "$work/ingest_obj" -o ingest_tb \
    "$here/ingest_tb.sv" "$root/rtl/umx_ingest.sv" \
    "$root/rtl/umx_ram256x64.sv" "$root/rtl/umx_ram256x32.sv" \
    "$root/rtl/macros/fakeram_256x64.v" "$root/rtl/macros/fakeram7_256x32.v" \
    "$root/rtl/umx_clock_gate.sv" "$here/icg_cell.v" > "$work/ingest_build.log"
"$work/ingest_obj/ingest_tb" +vectors="$work/ingest_vectors" | tee "$work/ingest.log"
grep -q "^PASS ingest" "$work/ingest.log" || status=1

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ola_tb -Mdir "$work/ola_obj" -o ola_tb \
    "$here/ola_tb.sv" "$root/rtl/umx_ola.sv" \
    "$root/rtl/umx_ram256x128.sv" "$root/rtl/macros/fakeram_256x128.v" \
    "$root/rtl/umx_clock_gate.sv" "$here/icg_cell.v" > "$work/ola_build.log"
"$work/ola_obj/ola_tb" +vectors="$work/ingest_vectors" | tee "$work/ola.log"
grep -q "^PASS ola" "$work/ola.log" || status=1

exit $status
