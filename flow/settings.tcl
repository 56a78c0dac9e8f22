# Views, corners and settings shared by the layout stages

define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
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
