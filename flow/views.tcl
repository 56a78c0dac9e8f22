# Hand-off views of the finished block, one corner a session
source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set out $::env(BUILD)/views

read_db $::env(BUILD)/8_finish.odb
# The views' constraints leave out the port drivers, which would otherwise be counted into every arc.
read_sdc $out/upmixer.sdc
layout_settings
read_spef $::env(BUILD)/8_finish.spef

write_timing_model -corner $corner -library_name upmixer_$corner $out/upmixer_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef $out/upmixer.lef
    write_verilog $out/upmixer.v
}
