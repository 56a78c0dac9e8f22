# Power grid of the trial top
source flow/trialtop/settings.tcl
open_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set box [[$block findInst u_upmixer] getBBox]
set block_x [expr {[$box xMin] / double($dbu)}]
set block_y [expr {[$box yMin] / double($dbu)}]
set block_right [expr {[$box xMax] / double($dbu)}]

# Margin grid
# The stand-in buffers sit in rows around the block. Their rails climb through straps that the block's
# obstruction keeps out of its outline, to M9 straps in the west and east margins. In the south and north
# margins the M6 and M8 straps lie near the outline's edge, which leaves M6 to M8 free beside the block
# for the feedthrough's way down from M9 to its buffers.
define_pdn_grid -name top -voltage_domains Core -pins {Pad}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.46
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.5 -pitch 10.8 -offset 1.46
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -number_of_straps 1 -starts_with GROUND \
    -offset [expr {$block_x - 6.64 - $core_x}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -number_of_straps 1 -starts_with POWER \
    -offset [expr {$block_right + 2.3 - $core_x}]

# Pad straps
# Each net's Pad straps cross every M9 strap of that net 21.6 um apart, the pitch that the block's
# integration notes ask for, with the other net's straps halfway between: VDD centred 7.4 um + 21.6k above
# the block's lower edge and VSS 10.8 um higher. At 8.4 um wide they leave 2.4 um of Pad spacing between
# the nets and keep Pad's density under 80%.
add_pdn_stripe -grid top -layer Pad -width 8.4 -spacing 2.4 -pitch 21.6 -starts_with POWER \
    -offset [expr {$block_y + 7.4 - $core_y}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the kit's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M9 Pad}

# The block's M9 straps are joined to every Pad strap of their net that crosses them.
define_pdn_grid -name block -voltage_domains Core -macro -instances u_upmixer
add_pdn_connect -grid block -layers {M9 Pad}

pdngen

# V9 arrays
# The kit's DRC deck takes V9 cuts of exactly 40 nm, while the technology LEF's rule for V9 generates
# 32 nm cuts and its fixed via is 100 nm. The generated arrays are therefore replaced here by arrays of
# 40 nm cuts 100 nm apart, 20 nm inside both edges of the M9 strap and of the Pad strap, at every crossing
# of a Pad strap with an M9 strap of its net, the block's straps and the margin's alike.
set m9 [[ord::get_db_tech] findLayer M9]
set v9 [[ord::get_db_tech] findLayer V9]
set pad [[ord::get_db_tech] findLayer Pad]
set cut [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.1 * $dbu)}]
set edge [expr {round(0.02 * $dbu)}]
set arrays [dict create]

proc v9_array {width height} {
    global arrays block m9 v9 pad cut cut_pitch edge
    set name V9_ARRAY_${width}_${height}
    if {[dict exists $arrays $name]} {
        return [dict get $arrays $name]
    }
    set via [odb::dbVia_create $block $name]
    set half_width [expr {$width / 2}]
    set half_height [expr {$height / 2}]
    odb::dbBox_create $via $m9 [expr {-$half_width}] [expr {-$half_height}] $half_width $half_height
    odb::dbBox_create $via $pad [expr {-$half_width}] [expr {-$half_height}] $half_width $half_height
    set columns [expr {($width - 2 * $edge - $cut) / $cut_pitch + 1}]
    set rows [expr {($height - 2 * $edge - $cut) / $cut_pitch + 1}]
    set x0 [expr {-($columns - 1) * $cut_pitch / 2 - $cut / 2}]
    set y0 [expr {-($rows - 1) * $cut_pitch / 2 - $cut / 2}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + $column * $cut_pitch}]
            set y [expr {$y0 + $row * $cut_pitch}]
            odb::dbBox_create $via $v9 $x $y [expr {$x + $cut}] [expr {$y + $cut}]
        }
    }
    dict set arrays $name $via
    return $via
}

set upmixer [$block findInst u_upmixer]
lassign [$upmixer getLocation] block_left block_bottom
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set pads {}
    set straps {}
    foreach wire [$supply getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            switch [[$box getTechLayer] getName] {
                Pad { lappend pads $shape }
                M9 { lappend straps $shape }
            }
        }
    }
    foreach mpin [[[$upmixer findITerm $net] getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {[$box xMin] + $block_left}] [expr {[$box yMin] + $block_bottom}] \
                [expr {[$box xMax] + $block_left}] [expr {[$box yMax] + $block_bottom}]]
        }
    }
    foreach old [$supply getSWires] {
        foreach box [$old getWires] {
            if {[$box isVia] && [string match via9_10* [[$box getBlockVia] getName]]} {
                odb::dbSBox_destroy $box
            }
        }
    }
    set wire [odb::dbSWire_create $supply ROUTED]
    set count 0
    foreach strap $straps {
        lassign $strap strap_left strap_bottom strap_right strap_top
        foreach shape $pads {
            lassign $shape pad_left pad_bottom pad_right pad_top
            set left [expr {max($strap_left, $pad_left)}]
            set right [expr {min($strap_right, $pad_right)}]
            set bottom [expr {max($strap_bottom, $pad_bottom)}]
            set top [expr {min($strap_top, $pad_top)}]
            if {$right - $left < 2 * $edge + $cut || $top - $bottom < 2 * $edge + $cut} continue
            set width [expr {($right - $left) / 2 * 2}]
            set height [expr {($top - $bottom) / 2 * 2}]
            odb::dbSBox_create $wire [v9_array $width $height] [expr {$left + $width / 2}] [expr {$bottom + $height / 2}] STRIPE
            incr count
        }
    }
    puts "grid: $count V9 arrays on $net"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}
foreach inst [$block getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/$pin is on no supply net"
        }
    }
}

save_stage 3_grid
