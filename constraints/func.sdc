# Functional mode, 1.125 GHz (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are typical only, so they get twice the derate of the standard cells.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Frame-store link
set link_inputs [get_ports {fs_in_valid fs_in_last fs_in_data[*] fs_out_ready}]
set link_outputs [get_ports {fs_in_ready fs_out_valid fs_out_last fs_out_data[*]}]
set_input_delay {*}$outside -max 580 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 580 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Job control
set job_inputs [get_ports {job_cmd_valid job_cmd_pair[*] job_done_ready}]
set job_outputs [get_ports {job_cmd_ready job_done_valid job_done_pair[*] job_done_status[*] job_done_stamp[*]}]
set_input_delay {*}$outside -max 400 $job_inputs
set_input_delay {*}$outside -min 0 $job_inputs
set_output_delay {*}$outside -max 400 $job_outputs
set_output_delay {*}$outside -min 0 $job_outputs

# Scan chain ports, idle in functional mode but timed like any other port
set_input_delay {*}$outside -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous inputs
set asynchronous [get_ports {rst_n ref_tick}]
# rst_n and ref_tick are asynchronous to clk and each enters a two-flop synchronizer, so the path
# to the first stage is bounded to one functional period whatever the clock tree adds.
set_max_delay 888 -ignore_clock_latency -from $asynchronous
# The same inputs can change at any time, so a hold check against clk means nothing.
set_false_path -hold -from $asynchronous
