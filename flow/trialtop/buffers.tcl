# Delay of the top's stand-in buffers and of their wires to the block's pins at one corner, through the block's
# timing view: each late arrival less the one before it, the worse of rise and fall, with the 5% derate
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set ::SIGNOFF_ROLE $corner
set ::SIGNOFF_MODE func
set ::REVISION $::env(REVISION)
set ::clock_tree_built 1

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEF)] {
    read_lef $lef
}
read_liberty -corner $corner $::env(BLOCK_VIEW)
read_verilog $::env(TOP_NETLIST)
link_design trialtop
read_spef $::env(TOP_SPEF)
read_sdc constraints/trialtop_func.sdc
# Scan enable's case analysis is lifted, so that its buffer is timed like the others.
unset_case_analysis [get_ports scan_en]
read_spef $::env(TOP_SPEF)

# The one buffer among the pins that a pin's net drives, or that drives it
proc buffer_on {pin direction} {
    set found {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == $direction"] {
        set cell [[$other instance] liberty_cell]
        if {$cell ne "NULL" && [$cell is_buffer]} {
            lappend found [$other instance]
        }
    }
    if {[llength $found] != 1} {
        error "[get_full_name $pin] meets [llength $found] buffers"
    }
    lindex $found 0
}

proc pin_of {instance name} {
    get_pins [get_full_name $instance]/$name
}

# Late arrival of each pin along a chain, rise and fall (ps)
proc arrivals {pins} {
    lmap pin $pins {
        list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
    }
}

# Steps between the chain's pins for the transition whose sum over the steps named is worst
proc steps {pins counted} {
    set times [arrivals $pins]
    set worst {}
    foreach edge {0 1} {
        set step {}
        for {set at 1} {$at < [llength $times]} {incr at} {
            lappend step [expr {[lindex $times $at $edge] - [lindex $times $at-1 $edge]}]
        }
        set sum [tcl::mathop::+ {*}[lmap index $counted { lindex $step $index }]]
        if {![llength $worst] || $sum > [lindex $worst 0]} {
            set worst [list $sum $step]
        }
    }
    lindex $worst 1
}

set out [open $::env(BUFFERS_REPORT) w]
puts $out "corner $corner"
foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if {[string match thru_out* $port] || $direction ni {input output}} continue
    if {[string match thru_in* $port]} {
        set first [buffer_on $object input]
        set second [buffer_on [pin_of $first Y] input]
        set last [get_ports [string map {thru_in thru_out} $port]]
        set chain [list $object [pin_of $first A] [pin_of $first Y] [pin_of $second A] [pin_of $second Y] $last]
        lassign [steps $chain {1 2 3}] outside first_buffer crossing second_buffer inside
        puts $out [format "feedthrough %s %s %.3f %.3f %.3f %.3f %.3f" $port [get_full_name $last] \
            $outside $first_buffer $crossing $second_buffer $inside]
    } elseif {$direction eq "input"} {
        set buffer [buffer_on $object input]
        set chain [list $object [pin_of $buffer A] [pin_of $buffer Y] [get_pins u_upmixer/$port]]
        lassign [steps $chain {1 2}] outside delay wire
        puts $out [format "port %s input %s %.3f %.3f %.3f" $port [[$buffer liberty_cell] name] $outside $delay $wire]
    } else {
        set buffer [buffer_on $object output]
        set chain [list [get_pins u_upmixer/$port] [pin_of $buffer A] [pin_of $buffer Y] $object]
        lassign [steps $chain {0 1}] wire delay outside
        puts $out [format "port %s output %s %.3f %.3f %.3f" $port [[$buffer liberty_cell] name] $outside $delay $wire]
    }
}
puts $out "end"
close $out
