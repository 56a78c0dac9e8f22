# Clock arrival at the block's inner registers in this session: the register that every port budget counts
# from, and the first stage of each asynchronous input's synchronizer (ps)

# Revision, which sign-off passes as REVISION and the layout flow as TRIAL_REVISION
set revision ""
foreach name {REVISION TRIAL_REVISION} {
    if {$revision eq "" && [info exists ::env($name)]} {
        set revision $::env($name)
    }
}
if {[info exists ::REVISION]} {
    set revision $::REVISION
}
if {$revision ni {a1 b1}} {
    error "REVISION must name the block's revision, a1 or b1, not '$revision'"
}
source constraints/trialtop_block_$revision.tcl

# Corner, and whether the block is read flat
set block_corner ""
if {[info exists ::SIGNOFF_ROLE]} {
    set block_corner $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set block_corner $::env(SIGNOFF_ROLE)
}
set block_flat [expr {[info exists ::env(BLOCK_FLAT)] && $::env(BLOCK_FLAT)}]
# A session that names no corner, as the layout flow with slow and fast loaded at once, takes the slow
# corner's latency, at which setup binds. Its outputs then read up to about 140 ps short of hold at the fast
# corner, since one latency can't serve two corners.
if {$block_corner eq ""} {
    set block_corner slow
} elseif {$block_corner ni {slow typical fast}} {
    error "SIGNOFF_ROLE must be slow, typical or fast, not '$block_corner'"
}

# The timer crashes on a pin's arrival or slew asked for before its graph is built, which a search does.
find_timing_paths -group_path_count 1

# Latency inside the block at the given clk slew, by straight lines between the table's slews
proc block_inner {corner target side slew} {
    set row [dict get $::block_latency $corner $target]
    set slews [dict get $row slew]
    set times [dict get $row $side]
    set last [expr {[llength $slews] - 2}]
    for {set at 0} {$at < $last && $slew > [lindex $slews $at+1]} {incr at} {}
    lassign [lrange $slews $at $at+1] slew0 slew1
    lassign [lrange $times $at $at+1] time0 time1
    expr {$time0 + ($time1 - $time0) * ($slew - $slew0) / ($slew1 - $slew0)}
}

# Early and late arrival at the register of target (reference, rst_n or ref_tick). A flat session reads it at
# the register itself. Through the timing view it is the arrival at the block's clk pin and the table's
# latency at that pin's slew.
proc block_arrival {target} {
    if {$::block_flat} {
        set pin [get_pins u_upmixer/[dict get $::block_registers $target]]
        return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    set pin [get_pins u_upmixer/clk]
    set early [block_inner $::block_corner $target early [get_property $pin slew_min_rise]]
    set late [block_inner $::block_corner $target late [get_property $pin slew_max_rise]]
    list [expr {[get_property $pin arrival_min_rise] + $early}] [expr {[get_property $pin arrival_max_rise] + $late}]
}

# Early latency from the block's clk pin to the register of target, which the view's setup arcs hold, and
# none in a flat session
proc block_capture_latency {target} {
    if {$::block_flat} {
        return 0.0
    }
    block_inner $::block_corner $target early [get_property [get_pins u_upmixer/clk] slew_min_rise]
}
