# A mode's constraints on the routed layout at the slow and fast corners at once: the register that the
# port budgets count from, when VIEW_REFERENCE names a file for it, and the worst slack of each kind
source flow/settings.tcl
set ::clock_tree_built 1
set layout $::env(VIEW_LAYOUT)
set final [expr {[info exists ::env(VIEW_FINAL)] ? $::env(VIEW_FINAL) : "8_finish"}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$layout/$final.spef"}]

# The parasitics come first, so that the register is chosen on them. They are read again behind the
# constraints, since a load set after them is timed wrongly until then.
read_db $layout/$final.odb
layout_settings
read_spef $spef
read_sdc $::env(VIEW_SDC)
# The plain copy leaves the port drivers to the top, so they come back from the source to compare the two.
if {[info exists ::env(VIEW_DRIVERS)]} {
    set source [open $::env(VIEW_DRIVERS)]
    foreach line [split [read $source] "\n"] {
        if {[string match "set_driving_cell *" $line]} { eval $line }
    }
    close $source
}
read_spef $spef

if {[info exists ::env(VIEW_REFERENCE)]} {
    set words [at_mean_arrival clk]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "no register of clk is nearest the mean arrival: $words"
    }
    set out [open $::env(VIEW_REFERENCE) w]
    puts $out "reference [get_full_name [lindex $words $at+1]]"
    foreach corner $corners {
        puts $out [format "mean %s %.1f" $corner [mean_clock_arrival clk $corner]]
    }
    close $out
}

# Worst slack over all paths, from the inputs and to the outputs, which the plain copy must repeat
set out [open $::env(VIEW_SLACK) w]
foreach {check side} {setup max hold min} {
    foreach {group selection} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
        set slack none
        foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {[$end is_unconstrained]} continue
            set value [expr {[$end slack] * 1e12}]
            if {$slack eq "none" || $value < $slack} { set slack $value }
        }
        puts $out "$check $group [expr {$slack eq "none" ? $slack : [format %.3f $slack]}]"
    }
}
close $out
