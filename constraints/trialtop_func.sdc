# Trial top, functional mode, 1.125 GHz (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Chip clock at the block's reference register, which the port budgets count from
create_clock -name reference -period 888
set_clock_uncertainty -setup 25 [get_clocks reference]
set_clock_uncertainty -hold 8 [get_clocks reference]

# The feedthrough's two ends stand for two registers of the chip's tree. Both count from one arrival, midway
# between the reference's early and late one, since a real clock path would get that spread back as
# reconvergence credit.
create_clock -name crossing -period 888
set_clock_uncertainty -setup 25 [get_clocks crossing]
set_clock_uncertainty -hold 8 [get_clocks crossing]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Reference arrival, asked for once the drivers and loads that it depends on are set
source constraints/trialtop_block_arrival.tcl
lassign [block_arrival reference] early late
set_clock_latency -source -early $early [get_clocks reference]
set_clock_latency -source -late $late [get_clocks reference]
set_clock_latency -source [expr {($early + $late) / 2}] [get_clocks crossing]

# Frame-store link
set link_inputs [get_ports {fs_in_valid fs_in_last fs_in_data[*] fs_out_ready}]
set link_outputs [get_ports {fs_in_ready fs_out_valid fs_out_last fs_out_data[*]}]
set_input_delay -clock reference -max 550 $link_inputs
set_input_delay -clock reference -min 0 $link_inputs
set_output_delay -clock reference -max 550 $link_outputs
set_output_delay -clock reference -min 0 $link_outputs

# Job control
set job_inputs [get_ports {job_cmd_valid job_cmd_pair[*] job_done_ready}]
set job_outputs [get_ports {job_cmd_ready job_done_valid job_done_pair[*] job_done_status[*] job_done_stamp[*]}]
set_input_delay -clock reference -max 370 $job_inputs
set_input_delay -clock reference -min 0 $job_inputs
set_output_delay -clock reference -max 370 $job_outputs
set_output_delay -clock reference -min 0 $job_outputs

# Scan chain ports, idle in functional mode but timed like any other port
set_input_delay -clock reference -max 415 [get_ports {scan_in[*]}]
set_input_delay -clock reference -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock reference -max 415 [get_ports {scan_out[*]}]
set_output_delay -clock reference -min 0 [get_ports {scan_out[*]}]

# Feedthrough over the block
set_input_delay -clock crossing -max 300 [get_ports {thru_in[*]}]
set_input_delay -clock crossing -min 0 [get_ports {thru_in[*]}]
set_output_delay -clock crossing -max 300 [get_ports {thru_out[*]}]
set_output_delay -clock crossing -min 0 [get_ports {thru_out[*]}]

# Asynchronous inputs
# rst_n and ref_tick are asynchronous to clk and each enters a two-flop synchronizer inside the block, so the
# path to the first stage is bounded to one functional period whatever the clock tree adds. The timing view
# counts the latency from the block's clk pin to that stage into its setup arc, where -ignore_clock_latency
# can't reach it, so that latency is taken off the bound (nothing is taken off in a flat session).
set_max_delay [expr {888 - [block_capture_latency rst_n]}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {888 - [block_capture_latency ref_tick]}] -ignore_clock_latency -from [get_ports ref_tick]
# The same inputs can change at any time, so a hold check against clk means nothing.
set_false_path -hold -from [get_ports {rst_n ref_tick}]
