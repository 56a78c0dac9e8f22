# Clock trees, then timing repair behind them
source flow/settings.tcl
open_stage 5_place

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Macro clock pins wait for their own tree
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}

# Register tree from the clock pin on the south edge
# Clock wires are estimated on M5, whose resistance the trunk sees, and not at the kit's 51 ohm/um.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30

# Macro tree
# The macros need 50 ps of hold. Their own shallow tree from the clock pin clocks them about 55 ps
# ahead of the registers at the fast corner (100 ps at the slow one), so hold into them is met
# without delay cells and their 240 ps clock-to-output gains the same.
set macro_clock [odb::dbNet_create $block clk_macros]
$macro_clock setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] macro_clock_root]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $macro_clock
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [$clock_pin xMin] [expr {[$clock_pin yMax] + 2000}]
$root setPlacementStatus PLACED
foreach iterm $macro_pins {
    $iterm connect $macro_clock
}
global_connect
clock_tree_synthesis -clk_nets clk_macros -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers

# The spare flops are sinks of the register tree, so they are kept from repair only once it is built.
set_dont_touch [get_cells spare_*]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Timing repair at both corners
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

save_stage 6_cts

# Clock arrival at the macros and at the registers, fast corner
file delete $::env(BUILD)/6_cts_macros.rpt
foreach iterm $macro_pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [open $::env(BUILD)/6_cts_macros.rpt a]
    puts $arrival $pin
    close $arrival
    report_arrival -scene fast [get_pins $pin] >> $::env(BUILD)/6_cts_macros.rpt
}
sta::set_cmd_scene [sta::find_scene fast]
report_clock_skew -digits 1 > $::env(BUILD)/6_cts_skew.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(BUILD)/6_cts_hold.rpt
report_worst_slack -min -digits 1
sta::set_cmd_scene [sta::find_scene slow]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(BUILD)/6_cts_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
