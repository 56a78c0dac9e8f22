# Timing round on the routed database
source flow/settings.tcl
set ::clock_tree_built 1
open_stage 8_finish

# Parasitics of the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/9_eco_before.spef
read_spef $::env(BUILD)/9_eco_before.spef
sta::set_cmd_scene [sta::find_scene slow]
puts "Before the round"
report_worst_slack -max -digits 1
sta::set_cmd_scene [sta::find_scene fast]
report_worst_slack -min -digits 1

# Repair with the routes kept where nothing changed
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
fill_gaps
check_placement -verbose

save_stage 9_eco
write_verilog $::env(BUILD)/9_eco.v

# Timing after the round
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/9_eco.spef
read_spef $::env(BUILD)/9_eco.spef
sta::set_cmd_scene [sta::find_scene fast]
report_worst_slack -min -digits 1
sta::set_cmd_scene [sta::find_scene slow]
report_worst_slack -max -digits 1
report_tns -digits 1
