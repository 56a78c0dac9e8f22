#!/bin/sh
# Transform engine unit test: model vectors, then the testbench in Verilator for both lane counts
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FFT_WORK:-$root/build/fft/unit}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$work"
python3 "$here/twiddle_rom.py" --check
python3 "$here/make_vectors.py" "$work/vectors" 4

for lanes in 2 1; do
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -GLANES=$lanes --top-module fft_tb -Mdir "$work/obj$lanes" -o fft_tb \
        "$here/fft_tb.sv" \
        "$root/rtl/umx_fft.sv" "$root/rtl/umx_fft_sequencer.sv" "$root/rtl/umx_fft_lane.sv" \
        "$root/rtl/umx_fft_bank_map.sv" "$root/rtl/umx_fft_twiddle.sv" \
        "$root/rtl/umx_rf128x64.sv" "$root/rtl/macros/fakeregfile_128x64.v" \
        "$root/rtl/umx_clock_gate.sv" "$cells" > "$work/build$lanes.log"

    # back to back with a free output, for the cycle count
    "$work/obj$lanes/fft_tb" +vectors="$work/vectors"

    # output back-pressure, late context and tail, a longer statistics latency
    "$work/obj$lanes/fft_tb" +vectors="$work/vectors" +throttle=1 +context_delay=2000 \
        +tail_delay=3000 +steer_latency=50 +readout_cycles=900

    # the bank port check must catch a forced double read
    if "$work/obj$lanes/fft_tb" +vectors="$work/vectors" +inject_conflict=3000 > "$work/inject$lanes.log" 2>&1; then
        echo "FAIL the bank port check missed a forced double read"
        exit 1
    fi
    grep -q "sees two reads in one cycle" "$work/inject$lanes.log"
    echo "bank port check caught the forced double read, LANES $lanes"
done
