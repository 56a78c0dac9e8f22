# Metal-only change of a routed revision by a change list
source flow/settings.tcl
set ::clock_tree_built 1
read_db $::env(FIX_BASE)/8_finish.odb
read_sdc constraints/func.sdc
layout_settings
set block [ord::get_db_block]
set out $::env(BUILD)

# Change list
set pin_changes {}
set chain_changes {}
set file [open $::env(FIX_CHANGES)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "metal fix: line $number of $::env(FIX_CHANGES) has [llength $fields] fields, not 6"
    }
    switch -- [lindex $fields 0] {
        pin { lappend pin_changes [list $number {*}[lrange $fields 1 4]] }
        chain { lappend chain_changes [list $number {*}[lrange $fields 1 4]] }
        default { error "metal fix: line $number of $::env(FIX_CHANGES) has the unknown action [lindex $fields 0]" }
    }
}
close $file
if {![llength $pin_changes]} {
    error "metal fix: $::env(FIX_CHANGES) holds no pin change"
}

# Scan chains
# Each spare flop follows the element that the change list names. The names keep the escapes of the base
# file, so its lines are split on white space rather than read as Tcl lists.
set chains {}
set file [open $::env(FIX_CHAINS)]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    if {[lindex $words 0] ne "chain" || [lindex $words 1] ne [llength $chains]} {
        error "metal fix: $::env(FIX_CHAINS) has a line that is not chain [llength $chains]"
    }
    lappend chains [lrange $words 2 end]
}
close $file
proc plain {name} {
    string map {\\ {}} $name
}
foreach change $chain_changes {
    lassign $change number chain spare_name after before
    set where "line $number of $::env(FIX_CHANGES)"
    if {![string is integer -strict $chain] || $chain < 0 || $chain >= [llength $chains]} {
        error "metal fix: $where: no chain $chain"
    }
    set spare [$block findInst $spare_name]
    if {$spare eq "NULL"} {
        error "metal fix: $where: no instance $spare_name"
    }
    set order [lindex $chains $chain]
    set names [lmap element $order { plain $element }]
    if {[plain [$spare getName]] in [concat {*}[lmap other $chains { lmap element $other { plain $element } }]]} {
        error "metal fix: $where: $spare_name is already in a chain"
    }
    set position [expr {$after eq "scan_in" ? 0 : [lsearch -exact $names $after] + 1}]
    if {$position == 0 && $after ne "scan_in"} {
        error "metal fix: $where: $after is not in chain $chain"
    }
    set next [expr {$position < [llength $names] ? [lindex $names $position] : "scan_out"}]
    if {$next ne $before} {
        error "metal fix: $where: $after is followed by $next in chain $chain, not by $before"
    }
    lset chains $chain [linsert $order $position [$spare getName]]
}

# Cells and wires before the change
# Wires are compared by their whole encoding, so that a neighbour the router moved is seen.
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
    return $places
}
proc wire_codes {block} {
    set codes [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set entries {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend entries [$wire getOpcode $index] [$wire getData $index]
        }
        dict set codes [$net getName] [zlib crc32 $entries]
    }
    return $codes
}
set places_before [cell_places $block]
set wires_before [wire_codes $block]

# Pin moves
# The global router follows every edit between the two incremental calls and routes the nets they touch.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set rewired [dict create]
set created {}
foreach change $pin_changes {
    lassign $change number inst_name pin_name old_name new_name
    set where "line $number of $::env(FIX_CHANGES)"
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal fix: $where: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal fix: $where: $inst_name has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "metal fix: $where: $inst_name/$pin_name is a supply pin"
    }
    set net [$iterm getNet]
    if {$old_name eq "-"} {
        if {$net ne "NULL"} {
            error "metal fix: $where: $inst_name/$pin_name is on [$net getName], not unconnected"
        }
    } else {
        set old [$block findNet $old_name]
        if {$old eq "NULL"} {
            error "metal fix: $where: no net $old_name"
        }
        if {$net ne $old} {
            set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            error "metal fix: $where: $inst_name/$pin_name is on $actual, not $old_name"
        }
    }
    if {$new_name eq "-"} {
        error "metal fix: $where: $inst_name/$pin_name would be left unconnected"
    }
    set new [$block findNet $new_name]
    if {$new eq "NULL"} {
        set new [odb::dbNet_create $block $new_name]
        lappend created [$new getName]
    } elseif {$new eq $net} {
        error "metal fix: $where: $inst_name/$pin_name is on $new_name already"
    } elseif {[$new isSpecial]} {
        error "metal fix: $where: $new_name is a supply net"
    }
    # Spare cells and their tie nets are dont_touch, which also guards their pins. It is lifted for the
    # move alone, so that later steps still leave the cells as they are.
    set guarded [lmap object [list $inst $net $new] {
        expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
    }]
    foreach object $guarded {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $new
    foreach object $guarded {
        $object setDoNotTouch 1
    }
    if {$net ne "NULL"} {
        dict set rewired [$net getName] $net
    }
    dict set rewired [$new getName] $new
}

# Nets left without pins go. The others lose their old wires and are routed whole.
set removed {}
dict for {name net} $rewired {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset rewired $name
        lappend removed $name
        continue
    }
    set drivers [concat [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] \
        [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]]
    if {[llength $drivers] != 1} {
        error "metal fix: net $name would have [llength $drivers] drivers"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set routed [lsort [dict keys $rewired]]
puts "metal fix: [llength $pin_changes] pins moved, [llength $routed] nets to route ([llength $created] new), [llength $removed] removed"

# A gate whose loads all moved away keeps a net of one pin, which gets no wire.
set single [lmap name $routed {
    set net [dict get $rewired $name]
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ? $name : [continue]}
}]
set wired [lmap name $routed { expr {$name in $single ? [continue] : $name} }]

# Wire length of each rerouted net and the worst paths through it at both corners. Tie nets and logic
# that ends open have no path.
proc report_nets {report title route names wired single} {
    set file [open $report w]
    puts $file "Nets routed again, $title\n"
    puts $file "Nets of one pin, without wire: [expr {[llength $single] ? $single : "none"}]\n"
    close $file
    report_wire_length -net $wired $route -verbose >> $report
    foreach name $names {
        set file [open $report a]
        puts $file "\nNet $name"
        close $file
        foreach {scene delay} {slow max fast min} {
            sta::set_cmd_scene [sta::find_scene $scene]
            if {[llength [find_timing_paths -path_delay $delay -through [get_nets $name]]]} {
                report_checks -path_delay $delay -through [get_nets $name] -fields {slew cap fanout} -digits 1 >> $report
            } else {
                set file [open $report a]
                puts $file "No timed path ($delay at the $scene corner)"
                close $file
            }
        }
    }
}

# The rerouted nets on their global routes
estimate_parasitics -global_routing
report_nets $out/9_fix_global.rpt "on their global routes" -global_route $routed $wired $single

# Detailed route of the rerouted nets around the kept wires
detailed_route -output_drc $out/9_fix_drc.rpt -droute_end_iter 64 -verbose 1

# Rule check of the whole routed design, which stops the stage on any violation
detailed_route -check_only -output_drc $out/9_fix_check.rpt
set file [open $out/9_fix_check.rpt]
set violations [lsearch -all -regexp [split [read $file] \n] {\S}]
close $file
if {[llength $violations]} {
    error "metal fix: the routed design has violations, see $out/9_fix_check.rpt"
}
set faults [check_wiring]
if {$faults} {
    error "metal fix: $faults wiring faults after the route"
}

# No cell may be added, removed or moved
set places_after [cell_places $block]
set moved [lmap name [dict keys $places_before] {
    expr {[dict exists $places_after $name] && [dict get $places_after $name] eq [dict get $places_before $name] ? [continue] : $name}
}]
if {[dict size $places_after] != [dict size $places_before] || [llength $moved]} {
    error "metal fix: cells changed: [dict size $places_before] before, [dict size $places_after] after, [llength $moved] moved or gone ([lrange $moved 0 9])"
}

# Nets whose wires changed, also those the router moved to make room
set wires_after [wire_codes $block]
set shifted {}
dict for {name code} $wires_before {
    if {![dict exists $rewired $name] && $name ni $removed
        && (![dict exists $wires_after $name] || [dict get $wires_after $name] != $code)} {
        lappend shifted $name
    }
}
set file [open $out/9_fix_nets.txt w]
puts $file "# net\tchange"
foreach name $routed {
    puts $file "$name\t[expr {$name in $created ? "new" : "rewired"}]"
}
foreach name $removed {
    puts $file "$name\tremoved"
}
foreach name $shifted {
    puts $file "$name\tmoved by the router"
}
close $file
puts "metal fix: [llength $routed] nets routed again, [llength $shifted] other nets with changed wires"

# Chain file
set file [open $out/9_fix_chains.txt w]
set chain 0
foreach order $chains {
    puts $file "chain $chain [join $order { }]"
    incr chain
}
close $file

# Netlist, parasitics and timing
write_verilog $out/9_fix.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/9_fix.spef
read_spef $out/9_fix.spef
sta::set_cmd_scene [sta::find_scene fast]
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/9_fix_hold.rpt
report_worst_slack -min -digits 1
sta::set_cmd_scene [sta::find_scene slow]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/9_fix_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# The rerouted nets on their extracted wires
report_nets $out/9_fix_routed.rpt extracted -detailed_route $routed $wired $single

# The database last, so that make sees it only after every check above
write_def $out/9_fix.def
write_db $out/9_fix.odb
