# Layout picture from a stage's DEF, supply nets hidden, framed on the die and its pins
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin $::env(PICTURE_MARGIN)
set area [list [expr {double([$die xMin]) / $units - $margin}] [expr {double([$die yMin]) / $units - $margin}] \
    [expr {double([$die xMax]) / $units + $margin}] [expr {double([$die yMax]) / $units + $margin}]]

save_image -area $area -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
    [file normalize $::env(PICTURE)]
