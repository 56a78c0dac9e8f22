# Scan flop swap
source flow/settings.tcl
open_stage 3_grid

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each mux-D twin keeps the flop's name and nets. A new flop's scan input reads its own output until
# the chains are stitched after global placement, so no input floats in between. Spare cells stay
# as the floorplan placed them.
set swapped 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge size vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect

# Nothing but scan flops may remain
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan: $swapped flops swapped for their scan twins"

save_stage 4_scan
