# Scan chains by location, sourced after global placement

set block [ord::get_db_block]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]

# Synchronizer first stages, found from the asynchronous ports through buffers and inverters
proc first_stages {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[$master isSequential]} {
                lappend found [[$iterm getInst] getName]
            }
        }
    }
    return $found
}
set first_stages [concat [first_stages rst_n] [first_stages ref_tick]]

# Flops in vertical strips of equal count, west to east. Spare flops hold their own value and join no chain.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Each chain climbs the west half of its strip from the south edge and comes back down the east half,
# so that both ends lie near the chain's pins.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap flop [concat $up $down] { lindex $flop 0 }]

    # A synchronizer's first stage may not drive scan_out, so such a flop moves to the chain's head.
    while {[[lindex $order end] getName] in $first_stages} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    lappend chains $order
}

# Stitching
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    }
    return [$iterm getNet]
}

set chain 0
foreach order $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties scan_out low; the tie cell goes and the port moves onto the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    incr chain
}

set lengths [lmap order $chains { llength $order }]
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
set report [open $::env(BUILD)/5_place_chains.txt w]
set chain 0
foreach order $chains {
    puts $report "chain $chain [join [lmap flop $order { $flop getName }] { }]"
    incr chain
}
close $report
