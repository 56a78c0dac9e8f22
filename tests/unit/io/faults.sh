#!/bin/sh
# Plants one fault at a time in a copy of the RTL and expects the named unit
# test to fail. Usage: tests/unit/io/faults.sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${FAULT_BUILD:-$root/build/io/faults}
count=0
survived=0

fault() {
    count=$((count + 1))
    test=$1
    file=$2
    copy=$work/fault$count
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$copy/rtl"
    if ! python3 - "$copy/rtl/$file" "$3" "$4" <<'PYTHON'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if old not in text:
    sys.exit("text not found in " + path + ": " + old)
open(path, "w").write(text.replace(old, new, 1))
PYTHON
    then
        echo "ERROR fault $count could not be planted"
        survived=$((survived + 1))
        return
    fi
    if UNIT_RTL=$copy/rtl UNIT_BUILD=$copy/build "$root/tests/unit/io/run.sh" "$test" > "$copy/result.txt" 2>&1; then
        echo "SURVIVED fault $count in $file ($test): $3"
        survived=$((survived + 1))
    else
        echo "caught fault $count in $file ($test)"
    fi
}

fault link_in umx_link_in.sv "committed <= 3'd1" "committed <= 3'd2"
fault link_in umx_link_in.sv "assign bypass      = capture_valid & (count == 2'd0) & link_ready;" "assign bypass      = capture_valid & link_ready;"
fault link_out umx_link_out.sv "& ~report_space" "& 1'b0"
fault link_out umx_link_out.sv "out_space <= 6'(DEPTH) - {1'b0, count_next};" "out_space <= 6'(DEPTH) - {1'b0, count};"
fault link_out umx_link_out.sv "assign message_job  = accepted & slot_last[~slot_read] & slot_job[~slot_read];" "assign message_job  = accepted & slot_job[~slot_read];"
fault jobctl umx_jobctl.sv "                    repeated[i] <= 1'b1;" "                    repeated[i] <= 1'b0;"
fault jobctl umx_jobctl.sv "        header_commanded <= listed & ~running;" "        header_commanded <= listed;"
fault jobctl umx_jobctl.sv "assign stamp = {hop_count, cycle_count[21:6]};" "assign stamp = {hop_count, cycle_count[20:5]};"
fault jobctl umx_jobctl.sv "    end else if (cycle_count != '1) begin" "    end else begin"
fault jobctl umx_jobctl.sv "        tick_previous <= 1'b1;" "        tick_previous <= 1'b0;"
fault jobctl umx_jobctl.sv "    .reset    (1'b0)," "    .reset    (reset),"
fault jobctl umx_jobctl.sv "assign report_space      = ~spare_valid;" "assign report_space      = 1'b1;"
fault jobctl umx_jobctl.sv "        queue_error[queue_newest] <= 1'b1;" "        queue_error[queue_newest] <= 1'b0;"
fault config umx_config.sv "(out_space >= 6'd5)" "(out_space >= 6'd1)"
fault config umx_config.sv "left     = (64 * i > 1023) ? 1023 : 64 * i;" "left     = (64 * i > 1023) ? 1022 : 64 * i;"
fault config umx_config.sv "else if (message_error && error_count != 16'hFFFF)" "else if (message_error)"
fault config umx_config.sv "answer = {MESSAGE_READ, 92'd0, read_count, read_start};" "answer = {MESSAGE_READ, 92'd0, read_count, word_address};"
fault config_b umx_config.sv "                    surround_floor <= config_data[9:0];" "                    surround_floor <= 10'd0;"
fault reset umx_reset.sv "    port_reset <= ~synchronized_n;" "    port_reset <= ~rst_n;"
fault reset umx_clock_gate.sv "assign cell_enable = enable | reset;" "assign cell_enable = enable;"
fault ram umx_ram256x64.sv "    if (read_pending)" "    if (1'b1)"
fault ram umx_ram256x128.sv "    read_pending <= enable & ~write;" "    read_pending <= enable;"

# Wrong expectations
# Each tick case at the end of reset, inverted, must fail the job control test.
for case in 1 2 3 4; do
    count=$((count + 1))
    copy=$work/tick_case$case
    rm -rf "$copy"
    mkdir -p "$copy"
    UNIT_PLUSARGS=+tick_case_wrong=$case UNIT_BUILD=$copy/build "$root/tests/unit/io/run.sh" jobctl > "$copy/result.txt" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -q "ERROR tick case $case:" "$copy/result.txt" "$copy/build/jobctl/run.log"; then
        echo "caught tick case $case inverted (jobctl)"
    else
        echo "SURVIVED tick case $case inverted (jobctl)"
        survived=$((survived + 1))
    fi
done

echo "$count faults and wrong expectations, $survived not caught"
[ "$survived" -eq 0 ]
