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
# integration notes ask for, with the other net's straps halfway between. They are 7.2 um wide, so that
# 3.6 um of Pad spacing stays between the nets.
add_pdn_stripe -grid top -layer Pad -width 7.2 -spacing 3.6 -pitch 21.6 -starts_with POWER \
    -offset [expr {$block_y + 11.0 - 3.6 - $core_y}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the kit's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M9 Pad}

# The block's M9 straps take V9 from every Pad strap of their net that crosses them.
define_pdn_grid -name block -voltage_domains Core -macro -instances u_upmixer
add_pdn_connect -grid block -layers {M9 Pad}

pdngen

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
