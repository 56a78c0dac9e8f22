# Outline, block, pins and port buffers of the trial top
source flow/trialtop/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $block_views/upmixer.lef] {
    read_lef $lef
}
read_verilog $::env(BUILD)/1_synth.v
link_design trialtop

# Outline and tracks
source $::env(BUILD)/2_floorplan_plan_outline.tcl
source $::env(BUILD)/2_floorplan_plan.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
layout_settings

# Block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set upmixer [$block findInst u_upmixer]
lassign $block_origin origin_x origin_y
$upmixer setOrient R0
$upmixer setLocation [expr {round($origin_x * $dbu)}] [expr {round($origin_y * $dbu)}]
$upmixer setPlacementStatus FIRM

# Pins, opposite the block's
foreach pin $top_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Synthesis joins each feedthrough bit through a buffer of its own choice. It is taken out, since the
# feedthrough gets a buffer at each end below.
foreach inst [$block getInsts] {
    if {$inst eq $upmixer} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$input getITerms]] != 1 || [llength [$output getITerms]] != 1 ||
        [llength [$input getBTerms]] != 1 || [llength [$output getBTerms]] != 1} {
        error "[$inst getName] is more than a buffer between two ports"
    }
    set port [lindex [$output getBTerms] 0]
    odb::dbInst_destroy $inst
    $port disconnect
    odb::dbNet_destroy $output
    $port connect $input
}

# Port buffers
# Each top port reaches the block through one buffer beside the block pin, the stand-in for the chip's own
# driver or receiver. A feedthrough bit has one at each end.
proc split_net {net name} {
    set block [ord::get_db_block]
    set new [odb::dbNet_create $block $name]
    if {$new eq "NULL"} {
        error "net $name exists already"
    }
    return $new
}

foreach entry $port_buffers {
    lassign $entry port name cell x y
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [split_net $net ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        # Port net to the buffer's input, the buffer's output to the loads
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        foreach other [$net getBTerms] {
            if {$other ne $bterm} {
                $other disconnect
                $other connect $inner
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # The driver to the buffer's input, the buffer's output to the port
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        foreach other [$net getBTerms] {
            if {$other ne $bterm} {
                $other disconnect
                $other connect $inner
            }
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    $buffer setOrient R0
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
}

# Every net now joins one port to one buffer, or one buffer to a block pin or to another buffer.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins != 2} {
        error "net [$net getName] has $pins pins"
    }
}

# Repairs leave the stand-in buffers as they are.
foreach entry $port_buffers {
    set_dont_touch [$block findInst [lindex $entry 1]]
}

# Rows beside the block
cut_rows -halo_width_x 1.08 -halo_width_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width 2
detailed_placement
check_placement -verbose

save_stage 2_floorplan
