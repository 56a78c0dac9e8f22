# Static drop of one supply net at given feed points, with chosen layers made ideal
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IR_LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(IR_NET)]

# Sheet and cut resistances of the kit, as sign-off's drop analysis takes them (ohm per square, ohm per cut)
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
foreach layer $::env(IR_IDEAL) {
    dict set ohms $layer 1e-6
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power of the sign-off workload, whose table names instances without escapes, and the
# specification's power added to each macro
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set table [open $::env(IR_POWER)]
gets $table
set missing 0
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage total
    if {![dict exists $instances $name]} {
        incr missing
        continue
    }
    set inst [dict get $instances $name]
    if {[[$inst getMaster] isBlock]} {
        set total [expr {$total + $::env(IR_MACRO_MW) * 1e-3}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $total
}
close $table
if {$missing} {
    error "$missing instances of the power table are not in the layout"
}

# The solver feeds a net over its pins, so the pins become wires and the feed points become the pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set feed [open $::env(IR_FEED)]
while {[gets $feed line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
close $feed
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(IR_NET) -source_type FULL -voltage_file $::env(IR_OUT)/voltage.csv
