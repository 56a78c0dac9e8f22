# Outline, macros, pins and taps
source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(BUILD)/1_synth.v
link_design upmixer
read_sdc constraints/func.sdc

# Outline and macro columns
source $::env(BUILD)/2_floorplan_plan_outline.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
layout_settings
source $::env(BUILD)/2_floorplan_plan_macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Macro legality
set core [[ord::get_db_block] getCoreArea]
set blocks [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $blocks {
    set box [[$inst getBBox] getBox]
    if {[$inst getOrient] ni {R0 MY}} {
        error "[$inst getName] is placed [$inst getOrient]; macros stand R0 or MY only"
    }
    if {![$core contains $box]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $blocks {
        set shared [odb::Rect]
        $box intersection [[$other getBBox] getBox] $shared
        if {$other ne $inst && [$box overlaps [[$other getBBox] getBox]] && [$shared area] > 0} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Pins
source $::env(BUILD)/2_floorplan_pins.tcl

# Keep-outs and taps
# Rows stop 1.08 um from every macro. The end caps are tap cells too, so the short rows of the narrow
# channels keep their taps and are not dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 2

# Spare cells
source flow/spares.tcl

save_stage 2_floorplan
