# Spare cell clusters for metal-only changes, sourced by the floorplan after the taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A register must lie within 20 um of a cluster's centre. The clusters are spread for 19.5 um, so that
# their legalized positions still reach every free site.
set reach 20.0
set spread_reach 19.5

# Cells of one cluster: the flop and its hold inverter, the logic, and the ties. The two groups go into
# two neighbouring rows.
set contents {
    flop   SDFHx1_ASAP7_75t_R
    hold   INVx1_ASAP7_75t_R
    tielo  TIELOx1_ASAP7_75t_R
    tiehi  TIEHIx1_ASAP7_75t_R
    inv0   INVx2_ASAP7_75t_R
    inv1   INVx2_ASAP7_75t_R
    buf0   BUFx2_ASAP7_75t_R
    buf1   BUFx2_ASAP7_75t_R
    nand0  NAND2x1_ASAP7_75t_R
    nand1  NAND2x1_ASAP7_75t_R
    nor0   NOR2x1_ASAP7_75t_R
    nor1   NOR2x1_ASAP7_75t_R
    aoi22  AOI22x1_ASAP7_75t_R
    oai22  OAI22x1_ASAP7_75t_R
    xor2   XOR2x2_ASAP7_75t_R
    ao22   AO22x1_ASAP7_75t_R
}
set groups {
    {flop hold tielo tiehi inv0 inv1 buf0 buf1}
    {nand0 nand1 nor0 nor1 aoi22 oai22 xor2 ao22}
}

# Free floor
# The taps have cut every row at the macros' halos, so each row segment is free floor.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}]]
set row_height [expr {[lindex $rows 0 2] - [lindex $rows 0 1]}]
set levels [dict create]
foreach entry $rows {
    lassign $entry row bottom top left right
    dict lappend levels $bottom [list $left $right]
}

# Bands of rows that share the same free spans, from south to north. Spans whose ends differ by less
# than 1 um are taken as the same, since the macros of one column differ by up to 0.05 um at their edges.
# A band thinner than 10 um (rows between two macros' bottom edges) joins its thicker neighbour and
# takes its spans. The reach over every free site is measured at the end.
set tolerance $dbu
proc same_spans {first second tolerance} {
    if {[llength $first] != [llength $second]} {
        return 0
    }
    foreach a $first b $second {
        if {abs([lindex $a 0] - [lindex $b 0]) > $tolerance || abs([lindex $a 1] - [lindex $b 1]) > $tolerance} {
            return 0
        }
    }
    return 1
}
set bands {}
foreach y [lsort -integer [dict keys $levels]] {
    set spans [lsort -integer -index 0 [dict get $levels $y]]
    if {[llength $bands] && [same_spans [lindex $bands end 2] $spans $tolerance]} {
        lset bands end 1 [expr {$y + $row_height}]
    } else {
        lappend bands [list $y [expr {$y + $row_height}] $spans]
    }
}
set thin [expr {10 * $dbu}]
while {[llength $bands] > 1} {
    set index [lsearch -exact [lmap band $bands { expr {[lindex $band 1] - [lindex $band 0] < $thin} }] 1]
    if {$index < 0} break
    set neighbours [lmap other [list [expr {$index - 1}] [expr {$index + 1}]] {
        expr {$other >= 0 && $other < [llength $bands] ? $other : [continue]}
    }]
    set thickest [lindex $neighbours 0]
    foreach other $neighbours {
        if {[lindex $bands $other 1] - [lindex $bands $other 0] > [lindex $bands $thickest 1] - [lindex $bands $thickest 0]} {
            set thickest $other
        }
    }
    lassign [lindex $bands $index] bottom top
    lset bands $thickest 0 [expr {min($bottom, [lindex $bands $thickest 0])}]
    lset bands $thickest 1 [expr {max($top, [lindex $bands $thickest 1])}]
    set bands [lreplace $bands $index $index]
}

# Channels
# A span that continues the span of the band below is the same channel and extends it north. So the
# channels between macro columns run the full height, and the floor below and above the macro stacks
# forms channels of its own.
set channels {}
set reaching {}
foreach band $bands {
    lassign $band bottom top spans
    set next {}
    foreach span $spans {
        lassign $span left right
        set match -1
        foreach index $reaching {
            lassign [lindex $channels $index] x0 x1
            if {abs($x0 - $left) <= $tolerance && abs($x1 - $right) <= $tolerance} {
                set match $index
                break
            }
        }
        if {$match < 0} {
            lappend channels [list $left $right $bottom $top]
            lappend next [expr {[llength $channels] - 1}]
        } else {
            lassign [lindex $channels $match] x0 x1 y0
            lset channels $match [list [expr {max($x0, $left)}] [expr {min($x1, $right)}] $y0 $top]
            lappend next $match
        }
    }
    set reaching $next
}

# Each channel gets the fewest clusters in columns and rows for which every corner of a cluster's
# share of the channel lies within the spread reach of its centre
set targets {}
foreach channel $channels {
    lassign $channel left right bottom top
    set width [expr {double($right - $left) / $dbu}]
    set height [expr {double($top - $bottom) / $dbu}]
    set best {}
    for {set columns 1} {$columns <= max(1, ceil($width / $spread_reach))} {incr columns} {
        set half [expr {$width / (2 * $columns)}]
        if {$half >= $spread_reach} continue
        set count [expr {int(ceil($height / (2 * sqrt($spread_reach ** 2 - $half ** 2))))}]
        if {![llength $best] || $columns * $count < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $count]
        }
    }
    lassign $best columns count
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $count} {incr row} {
            lappend targets [list [expr {$left + ($right - $left) * (2 * $column + 1) / (2 * $columns)}] \
                [expr {$bottom + ($top - $bottom) * (2 * $row + 1) / (2 * $count)}]]
        }
    }
}

# Occupied sites: taps and end caps, then each placed group
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# A group of cells goes on the free span nearest its target, in the orientation of its row. FIRM is the
# database's fixed status, written FIXED in the DEF.
proc place_group {insts x y} {
    upvar rows rows occupied occupied
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set best {}
    foreach entry $rows {
        lassign $entry row bottom top left right
        set distance_y [expr {abs(($bottom + $top) / 2 - $y)}]
        if {[llength $best] && $distance_y >= [lindex $best 0]} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set taken [lsort -integer -index 0 [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]]
        set start $left
        foreach span [concat $taken [list [list $right $right]]] {
            set end [expr {min([lindex $span 0], $right)}]
            set position [expr {max($start, min($x - $width / 2, $end - $width))}]
            set position [expr {$origin + int(ceil(double($position - $origin) / $site)) * $site}]
            if {$position >= $start && $position + $width <= $end} {
                set cost [expr {$distance_y + abs($position + $width / 2 - $x)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row $position $bottom]
                }
            }
            set start [expr {max($start, [lindex $span 1])}]
        }
    }
    if {![llength $best]} {
        error "no free span for [[lindex $insts 0] getName] and its group"
    }
    lassign $best cost row position bottom
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $position $bottom
        $inst setPlacementStatus FIRM
        dict lappend occupied $bottom [list $position [expr {$position + [[$inst getMaster] getWidth]}]]
        incr position [[$inst getMaster] getWidth]
    }
}

# Scan enable, as the scan swap finds or makes it
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Clusters
# The flop holds its value: D and the scan input take QN through the hold inverter. Its clock comes
# from the register clock net, so that the register tree gives it a leaf, and it stays free of
# dont_touch until then, since the tree builder refuses a dont_touch sink. Every logic input is tied
# low and every output is left open.
set cluster 0
set kept_cells {}
set tie_nets {}
foreach target $targets {
    lassign $target x y
    set prefix [format spare_%02d $cluster]
    set insts [dict create]
    dict for {cell master} $contents {
        set found [[ord::get_db] findMaster $master]
        if {$found eq "NULL"} {
            error "no cell $master"
        }
        dict set insts $cell [odb::dbInst_create $block $found ${prefix}_$cell]
    }
    set low [odb::dbNet_create $block ${prefix}_low]
    set held [odb::dbNet_create $block ${prefix}_q]
    set next [odb::dbNet_create $block ${prefix}_d]
    set flop [dict get $insts flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect $held
    [$flop findITerm D] connect $next
    [$flop findITerm SI] connect $next
    [[dict get $insts hold] findITerm A] connect $held
    [[dict get $insts hold] findITerm Y] connect $next
    [[dict get $insts tielo] findITerm L] connect $low
    dict for {cell inst} $insts {
        if {$cell in {flop hold tielo tiehi}} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }

    set below [expr {$y - $row_height / 2}]
    place_group [lmap cell [lindex $groups 0] { dict get $insts $cell }] $x $below
    place_group [lmap cell [lindex $groups 1] { dict get $insts $cell }] $x [expr {$below + $row_height}]

    lappend kept_cells {*}[lmap cell [dict keys $contents] { expr {$cell eq "flop" ? [continue] : "${prefix}_$cell"} }]
    lappend tie_nets ${prefix}_low
    incr cluster
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $tie_nets]

# Reach over every free site: centre of each row segment's sites, one um apart
set centres {}
set area 0
for {set index 0} {$index < $cluster} {incr index} {
    set boxes [lmap cell [dict keys $contents] { [$block findInst [format spare_%02d_%s $index $cell]] getBBox }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    foreach box $boxes {
        set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
}
set worst 0
set worst_site {}
foreach entry $rows {
    lassign $entry row bottom top left right
    set y [expr {($bottom + $top) / 2.0}]
    for {set x [expr {$left + $dbu / 2}]} {$x < $right} {incr x $dbu} {
        set nearest Inf
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_site [list [expr {$x / double($dbu)}] [expr {$y / $dbu}]]
        }
    }
}
set worst [expr {$worst / $dbu}]
puts [format "spares: %d clusters in %d channels, %d cells, %.1f um2; every free site within %.2f um of a cluster (farthest at %.1f %.1f)" \
    $cluster [llength $channels] [expr {$cluster * [dict size $contents]}] $area $worst {*}$worst_site]
if {$worst > $reach} {
    error [format "free site at %.1f %.1f lies %.2f um from the nearest spare cluster, beyond %.1f um" {*}$worst_site $worst $reach]
}
