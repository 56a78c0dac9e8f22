# Clock arrival at one corner, and cross-bin loop slack at the slow one, on a final layout
source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
read_db $::env(BUILD)/8_finish.odb
read_sdc constraints/func.sdc
layout_settings
read_spef $::env(SPEF)

# Clock pins of the macros and of the registers
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set macro_names [lmap pin $macro_pins { get_full_name $pin }]
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_full_name $pin] ni $macro_names} {
        lappend register_pins $pin
    }
}

# A pin's latency is taken midway between the early and the late arrival of the rising clock edge,
# as the port budgets take it.
proc latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2}
}

set report $::env(REPORT)
set out [open $report w]
puts $out "Clock latency (ps) at the $corner corner, midway between early and late arrival"
puts $out [format "%-10s %6s %8s %8s %8s %8s" sinks count min mean max spread]
foreach {label pins} [list registers $register_pins macros $macro_pins] {
    set times [lmap pin $pins { latency $pin $corner }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $low $mean $high [expr {$high - $low}]]
}
close $out

# Cross-bin loops, from each loop register to itself and then from anywhere
if {$corner eq "slow"} {
    foreach statistic {left right real imag} {
        set loop [get_cells u_stats.u_bins_$statistic.result*]
        set inputs [get_pins -of_objects $loop -filter "name == D"]
        report_checks -from $loop -to $inputs -path_delay max -format summary -digits 1 >> $report
        report_checks -to $inputs -path_delay max -format summary -digits 1 >> $report
    }
    set loop [get_cells u_stats.u_bins_imag.result*]
    report_checks -from $loop -to [get_pins -of_objects $loop -filter "name == D"] -path_delay max \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
