# Layout picture of a trial top stage, supply nets shown or hidden
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin $::env(PICTURE_MARGIN)
set area [list [expr {double([$die xMin]) / $units - $margin}] [expr {double([$die yMin]) / $units - $margin}] \
    [expr {double([$die xMax]) / $units + $margin}] [expr {double([$die yMax]) / $units + $margin}]]
set supply [expr {[info exists ::env(PICTURE_SUPPLY)] && $::env(PICTURE_SUPPLY)}]
if {[info exists ::env(PICTURE_AREA)]} {
    set area $::env(PICTURE_AREA)
}

save_image -area $area -width $::env(PICTURE_WIDTH) -display_option [list Nets/Power $supply] \
    -display_option [list Nets/Ground $supply] -display_option {Misc/Instances/Names false} \
    [file normalize $::env(PICTURE)]
