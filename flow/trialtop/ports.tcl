# Worst setup and hold slack at every port of the trial top at one corner and mode, with the block either
# as its timing view or flat, as its routed netlist and parasitics
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set side $::env(BLOCK_SIDE)

# The constraints read these as sign-off sets them.
set ::SIGNOFF_ROLE $corner
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::REVISION $::env(REVISION)
set ::env(BLOCK_FLAT) [expr {$side eq "flat"}]
set ::clock_tree_built 1

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$side eq "view"} {
    read_lef $::env(BLOCK_LEF)
    read_liberty -corner $corner $::env(BLOCK_VIEW)
    read_verilog $::env(TOP_NETLIST)
} elseif {$side eq "flat"} {
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(BLOCK_NETLIST)
} else {
    error "BLOCK_SIDE must be view or flat, not '$side'"
}
link_design {*}[expr {$side eq "flat" ? "-hier" : ""}] trialtop

# Parasitics come first, as in sign-off, and again behind the constraints, since a load set after them is
# timed wrongly until then.
proc read_parasitics {side} {
    if {$::env(TOP_SPEF) ne ""} {
        read_spef $::env(TOP_SPEF)
    }
    if {$side eq "flat"} {
        read_spef -path u_upmixer $::env(BLOCK_SPEF)
    }
}
read_parasitics $side
read_sdc $::env(PORTS_SDC)
# The block's own derates on its macros, which its timing view holds inside the arcs
if {$side eq "flat"} {
    set source [open $::env(BLOCK_SDC)]
    foreach line [split [read $source] "\n"] {
        if {[string match "set_timing_derate *get_lib_cells*" $line]} {
            eval $line
        }
    }
    close $source
}
read_parasitics $side
set_operating_conditions -analysis_type on_chip_variation

# One line a port and check: the least slack over the port's paths (ps), or none
set out [open $::env(PORTS_REPORT) w]
puts $out "corner $corner mode $::SIGNOFF_MODE side $side"
lassign [block_arrival reference] early late
puts $out [format "reference %.3f %.3f" $early $late]
foreach port {rst_n ref_tick} {
    puts $out [format "bound %s %.3f" $port [expr {888 - [block_capture_latency $port]}]]
}
foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check path} {setup max hold min} {
        set worst none
        foreach end [find_timing_paths $from $object -path_delay $path -group_path_count 1 -endpoint_path_count 1] {
            if {[$end is_unconstrained]} continue
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $out [format "port %s %s %s %s" $port $direction $check \
            [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]]
    }
}
puts $out "end"
close $out
