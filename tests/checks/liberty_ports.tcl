# Setup and hold slack at every port, flat on the routed layout or through the block's timing view
source flow/settings.tcl
set corner $::env(VIEW_CORNER)

# One line a port and check: the least slack, with any clock latency that a delay bound ignores put
# back, because the view holds that latency inside its arc. Paths come in order of their own slack, so
# behind a delay bound they are listed until no later one can come lower.
proc report_ports {file} {
    set limit 200
    set out [open $file a]
    foreach object [get_ports *] {
        set port [get_full_name $object]
        set direction [get_property $object direction]
        if {$direction ni {input output}} continue
        foreach {check side} {setup max hold min} {
            set from [expr {$direction eq "input" ? "-from" : "-to"}]
            set ends [find_timing_paths $from $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            set bounded 0
            foreach end $ends {
                if {[$end is_path_delay]} { set bounded 1 }
            }
            if {$bounded} {
                set ends [find_timing_paths $from $object -path_delay $side \
                    -group_path_count $limit -endpoint_path_count $limit]
            }
            set worst {}
            set last {}
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                set slack [expr {[$end slack] * 1e12}]
                set ignored 0.0
                if {[$end is_path_delay]} {
                    set ignored [expr {([$end target_clk_arrival] - [$end target_clk_time] - [$end target_clk_delay]) * 1e12}]
                }
                if {![llength $worst] || $slack + $ignored < [lindex $worst 2]} {
                    set worst [list $slack $ignored [expr {$slack + $ignored}]]
                }
                set last $slack
            }
            if {![llength $worst]} {
                puts $out "port $port $direction $check none"
            } elseif {[llength $ends] >= $limit && $last < [lindex $worst 2]} {
                puts $out "port $port $direction $check incomplete"
            } else {
                puts $out [format "port %s %s %s %.3f %.3f" $port $direction $check {*}[lrange $worst 0 1]]
            }
        }
    }
    close $out
}

set report [open $::env(LIBERTY_REPORT) w]
puts $report "corner $corner"
close $report

if {$::env(LIBERTY_SIDE) eq "flat"} {
    set ::clock_tree_built 1
    set final [expr {[info exists ::env(VIEW_FINAL)] ? $::env(VIEW_FINAL) : "8_finish"}]
    set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$::env(VIEW_LAYOUT)/$final.spef"}]
    read_db $::env(VIEW_LAYOUT)/$final.odb
    layout_settings
    # The parasitics come first, as in sign-off, so that the budgets' register is chosen on them. They
    # are read again behind the constraints, since a load set after them is timed wrongly until then.
    read_spef $spef
    read_sdc constraints/func.sdc
    read_spef $spef

    # Clock arrival at the register that the port budgets count from, early and late
    set words [at_mean_arrival clk]
    set pin [lindex $words [lsearch -exact $words -reference_pin]+1]
    set report [open $::env(LIBERTY_REPORT) a]
    puts $report [format "reference %s %.3f %.3f" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    close $report
} else {
    read_liberty -corner $corner $::env(LIBERTY_VIEW)
    read_verilog $::env(LIBERTY_WRAPPER)
    link_design upmixer_wrapper
    read_sdc $::env(LIBERTY_SDC)
}

# The reference register shares part of its clock path with each port's own register, and the credit
# for that shared part is one that no port of a view can carry, so it is left out on both sides.
set ::sta_crpr_enabled 0

report_ports $::env(LIBERTY_REPORT)
set report [open $::env(LIBERTY_REPORT) a]
puts $report "end"
close $report
