# Global and detailed route
source flow/settings.tcl
set ::clock_tree_built 1
open_stage 6_cts

# Global route
# A quarter of every layer's tracks is kept back for the detailed router's pin access.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(BUILD)/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
# Slew and load repair again on the routed wire lengths, with a margin. The scan enable tree is constant
# under the case analysis, so its slews are not computed and the case is lifted for the repair: without
# it, one scan enable pin ended 0.5 ps over its slew limit once extracted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route
detailed_route -output_drc $::env(BUILD)/7_route_drc.rpt -droute_end_iter 64 -verbose 1

# The kit's LEF has no antenna rules, so there is nothing for an antenna repair to act on.

save_stage 7_route
