# Trial top, scan shift mode, 200 MHz (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Chip clock at the block's reference register, which the port budgets count from
create_clock -name reference -period 5000
set_clock_uncertainty -setup 25 [get_clocks reference]
set_clock_uncertainty -hold 8 [get_clocks reference]

# The feedthrough's two ends stand for two registers of the chip's tree. Both count from one arrival, midway
# between the reference's early and late one, since a real clock path would get that spread back as
# reconvergence credit.
create_clock -name crossing -period 5000
set_clock_uncertainty -setup 25 [get_clocks crossing]
set_clock_uncertainty -hold 8 [get_clocks crossing]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is high in shift mode.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Reference arrival, asked for once the drivers and loads that it depends on are set
source constraints/trialtop_block_arrival.tcl
lassign [block_arrival reference] early late
set_clock_latency -source -early $early [get_clocks reference]
set_clock_latency -source -late $late [get_clocks reference]
set_clock_latency -source [expr {($early + $late) / 2}] [get_clocks crossing]

# Block ports at 49.4% of the shift period
set inputs [get_ports {fs_in_valid fs_in_last fs_in_data[*] fs_out_ready job_cmd_valid job_cmd_pair[*] job_done_ready scan_in[*]}]
set outputs [get_ports {fs_in_ready fs_out_valid fs_out_last fs_out_data[*] job_cmd_ready job_done_valid job_done_pair[*]
    job_done_status[*] job_done_stamp[*] scan_out[*]}]
set_input_delay -clock reference -max 2470 $inputs
set_input_delay -clock reference -min 0 $inputs
set_output_delay -clock reference -max 2470 $outputs
set_output_delay -clock reference -min 0 $outputs

# Feedthrough over the block, 45% of the period at each end
set_input_delay -clock crossing -max 2250 [get_ports {thru_in[*]}]
set_input_delay -clock crossing -min 0 [get_ports {thru_in[*]}]
set_output_delay -clock crossing -max 2250 [get_ports {thru_out[*]}]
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
