# Hand-off views of the routed block: a timing view at one corner, and the abstract at typical
source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set layout $::env(VIEW_LAYOUT)
set final [expr {[info exists ::env(VIEW_FINAL)] ? $::env(VIEW_FINAL) : "8_finish"}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$layout/$final.spef"}]

read_db $layout/$final.odb
# The views' constraints leave out the port drivers, which would otherwise be counted into every arc.
read_sdc $::env(BUILD)/upmixer_func.sdc
layout_settings
read_spef $spef

write_timing_model -corner $corner -library_name upmixer_$corner $::env(BUILD)/upmixer_$corner.lib

# Every used layer blocked over the whole die. make views then opens M9 between the supply straps, which
# are the block's pins there, and keeps M8 blocked over the block's own M8 straps and its M7 signals.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD)/upmixer_blocked.lef
}
