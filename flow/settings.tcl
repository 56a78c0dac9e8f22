# Views, corners and settings shared by the layout stages

# Both corners for the stages, or the one that a hand-off timing view is written at
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : {slow fast}}]
set libraries [dict create \
    slow [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] \
    typical [concat $::env(LIB_TYPICAL) $::env(MACRO_LIBS)] \
    fast [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $libraries $corner] {
        read_liberty -corner $corner $lib
    }
}

# Wires, cells and layers, once the rows and tracks exist
proc layout_settings {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::env(LAYOUT_DONT_USE)
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Each threshold voltage has its own implant, so every gap gets a filler of its neighbours' flavour.
proc fill_gaps {} {
    set fillers {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
}

proc open_stage {previous} {
    read_db $::env(BUILD)/$previous.odb
    read_sdc constraints/func.sdc
    layout_settings
}

proc save_stage {stage} {
    write_db $::env(BUILD)/$stage.odb
    write_def $::env(BUILD)/$stage.def
}
