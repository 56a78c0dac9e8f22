# Power grid
source flow/settings.tcl
open_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2 under the rows, straps on M5 to M8, and the block's supply pins on M9. The top feeds
# the M9 straps only where its Pad straps cross them, so M8 is dense enough that every feed point lies
# within 1.35 um of an M8 strap of its net; the drop along M9 then stays short.
define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M5 pairs where a row starts or ends beside a macro column more than 1 um from the nearest strap,
# since the rails' own resistance otherwise sets the drop there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend edges [list end [expr {[$box xMin] / double($dbu) - 1.08}]]
    lappend edges [list start [expr {[$box xMax] / double($dbu) + 1.08}]]
}
set row_edges {}
foreach edge [lsort -real -index 1 $edges] {
    lassign $edge side x
    lassign [lindex $row_edges end] last_side last_x
    if {$last_side eq $side && abs($x - $last_x) < 0.5} {
        if {$side eq "start"} {
            lset row_edges end 1 $x
        }
        continue
    }
    lappend row_edges $edge
}
foreach edge $row_edges {
    lassign $edge side x
    if {$x < $core_left + 2.0 || $x > $core_right - 2.0} continue
    set covered 0
    for {set strap [expr {$core_left + 0.3}]} {$strap < $core_right} {set strap [expr {$strap + 5.4}]} {
        if {($side eq "start" && $strap > $x && $strap < $x + 1.0) ||
            ($side eq "end" && $strap + 0.192 < $x && $strap + 0.192 > $x - 1.0)} {
            set covered 1
        }
    }
    if {$covered} continue
    set first [expr {$side eq "start" ? $x + 0.21 : $x - 0.402}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$first - $core_left}] \
        -number_of_straps 1
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.55 -pitch 2.7 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Every macro's supply runs on M4 inside it, so M5 straps cross each macro and join the M6 straps above.
# The register files draw about 15 mA each, four to a bank column, so they get M5 at four times the
# memories' density and two M7 pairs of their own up to M8.
set register_files {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match fakeregfile* [$master getName]]} {
        lappend register_files [$master getName]
    } else {
        lappend memories [$master getName]
    }
}
define_pdn_grid -name register_files -voltage_domains Core -macro -cells [lsort -unique $register_files] \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.256 -pitch 4.18 -offset 1.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

define_pdn_grid -name memories -voltage_domains Core -macro -cells [lsort -unique $memories] \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Every supply pin on its net, and each net in one piece
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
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
