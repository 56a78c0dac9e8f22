# Views, corners and settings shared by the trial top's layout stages

set corners {slow fast}
set block_views views/revision_$::env(TRIAL_REVISION)
set libraries [dict create \
    slow [concat $::env(LIB_SLOW) $block_views/upmixer_slow.lib] \
    fast [concat $::env(LIB_FAST) $block_views/upmixer_fast.lib]]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $libraries $corner] {
        read_liberty -corner $corner $lib
    }
}

# Wires, cells and layers
# The top may route signals up to M9, where it crosses the block between the supply straps.
proc layout_settings {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::env(LAYOUT_DONT_USE)
    set_routing_layers -signal M2-M9 -clock M2-M9
}

proc open_stage {previous} {
    read_db $::env(BUILD)/$previous.odb
    layout_settings
}

proc save_stage {stage} {
    write_db $::env(BUILD)/$stage.odb
    write_def $::env(BUILD)/$stage.def
}
