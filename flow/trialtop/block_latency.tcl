# Clock latency inside the routed block at one corner, from its clk pin to the register that its port
# budgets count from and to the first stage of each asynchronous input's synchronizer
source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set layout $::env(VIEW_LAYOUT)
set final $::env(VIEW_FINAL)
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$layout/$final.spef"}]

# The hand-off constraints drive no port, as when the timing views were written. The clk pin then gets
# each slew of the table in turn, because the latency follows the slew that the top's clock buffer gives.
read_db $layout/$final.odb
layout_settings
read_spef $spef
read_sdc $::env(VIEW_SDC)
read_spef $spef

# Registers
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
    error "$::env(VIEW_SDC) names no reference register"
}
set registers [list reference [get_pins $reference]]

foreach port {rst_n ref_tick} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
        error "$port reaches no register under its delay bound"
    }
    set data [[lindex $ends 0] pin]
    set clock_pins [get_pins -of_objects [$data instance] -filter "is_register_clock"]
    if {[llength $clock_pins] != 1} {
        error "[get_full_name $data] has no single clock pin"
    }
    lappend registers $port [lindex $clock_pins 0]
}

# Rising-edge arrival, early and late, at each slew of the clk pin (ps)
set out [open $::env(LATENCY_REPORT) w]
puts $out "corner $corner"
dict for {name pin} $registers {
    puts $out "register $name [get_full_name $pin]"
}
foreach slew $::env(LATENCY_SLEWS) {
    set_input_transition $slew [get_ports clk]
    dict for {name pin} $registers {
        puts $out [format "latency %s %s %.3f %.3f" $slew $name \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
puts $out "end"
close $out
