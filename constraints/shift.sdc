# Scan shift mode, 200 MHz (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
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

# Scan enable is high in shift mode.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at half the shift period
set inputs [get_ports {fs_in_valid fs_in_last fs_in_data[*] fs_out_ready job_cmd_valid job_cmd_pair[*] job_done_ready scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Asynchronous inputs
set asynchronous [get_ports {rst_n ref_tick}]
# rst_n and ref_tick are asynchronous to clk and each enters a two-flop synchronizer, so the path
# to the first stage is bounded to one functional period whatever the clock tree adds.
set_max_delay 888 -ignore_clock_latency -from $asynchronous
# The same inputs can change at any time, so a hold check against clk means nothing.
set_false_path -hold -from $asynchronous
