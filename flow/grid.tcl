# Power grid
source flow/settings.tcl
open_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2 under the rows, straps on M5 to M7, and the block's supply pins on M8 and M9.
define_pdn_grid -name core -voltage_domains Core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Every macro's supply runs on M4 inside it, so M5 straps cross each macro and join the M6 straps above.
set macro_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_cells -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Every supply pin on its net, and each net in one piece
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/$pin is on no supply net"
        }
    }
}

save_stage 3_grid
