# Parasitics of a final layout as sign-off extracts them: from the DEF, with the kit's via resistances
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives no via resistance, and the extraction would take the vias as shorts. The kit's
# RC settings give V1 to V8 in kilohms a cut (set_layer_rc, which needs Liberty units, so they are read
# from the file here), and V9 takes V8's.
set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $settings
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]
foreach name {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {[[$tech findLayer $name] getResistance] <= 0} {
        error "$name has no resistance"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
