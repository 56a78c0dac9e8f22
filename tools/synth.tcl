# Synthesis of upmixer at the slow corner
# Arguments are the output folder and then the RTL files.

set out [lindex $argv 0]
set sources [lrange $argv 1 end]

foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Cells the flow cannot use
# Flops without a scan twin (DFFHQx4, DFFLQx4, the asynchronous DFFASRHQNx1) and latches are barred, so
# that every register can be swapped for a mux-D scan flop after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port
set_thread_count $::env(THREADS)

set_reset_inputs rst_n
read_rtl -top upmixer -parameter LANES=$::env(LANES) {*}$sources

# Register names and polarities must match the RTL for the equivalence and rtl checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)
set_layout_estimate -figures {leak_price 0.5}
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/1_synth.v
