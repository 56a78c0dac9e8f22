# Layout picture from a stage's DEF, supply nets hidden
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $::env(PICTURE)]
