# Fill, the final database and its reports
source flow/settings.tcl
set ::clock_tree_built 1
open_stage 7_route

# Fill
fill_gaps
check_placement -verbose

save_stage 8_finish
write_verilog $::env(BUILD)/8_finish.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/8_finish.spef
read_spef $::env(BUILD)/8_finish.spef
sta::set_cmd_scene [sta::find_scene fast]
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(BUILD)/8_finish_hold.rpt
report_worst_slack -min -digits 1
sta::set_cmd_scene [sta::find_scene slow]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(BUILD)/8_finish_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
