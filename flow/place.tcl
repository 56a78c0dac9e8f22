# Global placement, scan stitching, placement repair and detailed placement
source flow/settings.tcl
open_stage 4_scan

# Global placement
global_placement -timing_driven -density 0.65
source flow/scan_stitch.tcl

# Placement repair
estimate_parasitics -placement
buffer_ports
# Scan enable is constant in both modes' constraints, so its tree is built by load alone.
repair_design -case_ports
sta::set_cmd_scene [sta::find_scene slow]
puts "Before setup repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::env(BUILD)/5_place_before_repair.rpt
repair_timing -setup

# Detailed placement
detailed_placement
check_placement -verbose

# Constraint checks
# The reset and tick synchronizers' first stages show as unconstrained, since they have a delay bound
# from their port and no hold check. Any other unconstrained endpoint stops the flow.
check_setup -verbose -unconstrained_endpoints > $::env(BUILD)/5_place_unconstrained.rpt
set report [open $::env(BUILD)/5_place_unconstrained.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^  (\S+)$} $line -> pin]} continue
    if {![llength [find_timing_paths -from [get_ports {rst_n ref_tick}] -to [get_pins $pin] -path_delay max]]} {
        error "$pin is unconstrained"
    }
}
close $report

# Supply check
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/$pin is on no supply net"
        }
    }
}

save_stage 5_place
write_verilog $::env(BUILD)/5_place.v

# Timing in functional mode, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
sta::set_cmd_scene [sta::find_scene fast]
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(BUILD)/5_place_hold.rpt
report_worst_slack -min -digits 1
sta::set_cmd_scene [sta::find_scene slow]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(BUILD)/5_place_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
