#!/bin/sh
# Builds and runs the unit tests of the links, job control, configuration,
# reset and memory wrappers in Verilator. Usage: tests/unit/io/run.sh [test ...]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_BUILD:-$root/build/io/unit}
rtl=${UNIT_RTL:-$root/rtl}
here=$root/tests/unit/io
tests=${*:-"link_in link_out jobctl config config_b reset ram"}

sources() {
    case $1 in
        link_in)  echo "$rtl/umx_sync.sv $rtl/umx_reset.sv $rtl/umx_link_in.sv" ;;
        link_out) echo "$rtl/umx_sync.sv $rtl/umx_reset.sv $rtl/umx_link_out.sv" ;;
        jobctl)   echo "$rtl/umx_sync.sv $rtl/umx_reset.sv $rtl/umx_jobctl.sv" ;;
        config*)  echo "$rtl/umx_sync.sv $rtl/umx_reset.sv $rtl/umx_config.sv $rtl/umx_link_out.sv $rtl/umx_ram256x32.sv $rtl/macros/fakeram7_256x32.v" ;;
        reset)    echo "$rtl/umx_sync.sv $rtl/umx_reset.sv $rtl/umx_clock_gate.sv $here/icg_cell.sv" ;;
        ram)      echo "$rtl/umx_ram256x64.sv $rtl/umx_ram256x128.sv $rtl/umx_ram256x32.sv $rtl/macros/fakeram_256x64.v $rtl/macros/fakeram_256x128.v $rtl/macros/fakeram7_256x32.v" ;;
    esac
}

failed=""
for test in $tests; do
    bench=${test%_b}
    options=""
    [ "$test" = config_b ] && options="-DREVISION_B"
    mkdir -p "$out/$test"
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --x-assign unique --x-initial unique $options \
            --top-module ${bench}_tb -Mdir "$out/$test" -o sim \
            $(sources $test) "$here/${bench}_tb.sv" > "$out/$test/build.log" 2>&1; then
        echo "FAIL $test (build, see $out/$test/build.log)"
        failed="$failed $test"
        continue
    fi
    if "$out/$test/sim" +verilator+rand+reset+2 +verilator+seed+7 ${UNIT_PLUSARGS:-} > "$out/$test/run.log" 2>&1 \
            && grep -q "^PASS" "$out/$test/run.log"; then
        grep "^PASS" "$out/$test/run.log"
    else
        echo "FAIL $test (see $out/$test/run.log)"
        grep -m 5 "ERROR\|FAIL\|Assertion\|%Error" "$out/$test/run.log"
        failed="$failed $test"
    fi
done

[ -z "$failed" ] || { echo "failed:$failed"; exit 1; }
