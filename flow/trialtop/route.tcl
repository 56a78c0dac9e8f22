# Global and detailed route of the trial top
source flow/trialtop/settings.tcl
open_stage 3_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
source $::env(BUILD)/2_floorplan_plan.tcl

# Global route
global_route -congestion_report_file $::env(BUILD)/4_route_congestion.rpt -verbose

# Tracks beside the straps
# Over the block only M9 is open, so each feedthrough bit crosses on one M9 track. In one gap the plan
# puts two bits on the first legal tracks, 1.0 um from the VDD and the VSS strap. While the detailed router
# runs, narrow blockages cover every other track of that gap over the length of the straps. A blockage of
# the wire's own width needs only the minimum spacing, where a wide one would hold wires 1.0 um off. The
# global router does not see them, since a gap with one free track reads as full to it.
set tracks {}
foreach entry $feedthrough_tracks {
    lassign $entry bit track beside
    if {$beside ne "-"} {
        lappend tracks [expr {round($track * $dbu)}]
    }
}
set pitch [expr {round(0.08 * $dbu)}]
set half [expr {round(0.02 * $dbu)}]
lassign [lmap edge $strap_span { expr {round($edge * $dbu)} }] bottom top
lassign [lmap edge $beside_gap { expr {round($edge * $dbu)} }] from to
set blockages {}
set offset [expr {round(0.116 * $dbu)}]
for {set x [expr {$from + $pitch - ($from - $offset) % $pitch}]} {$x + $half < $to} {incr x $pitch} {
    if {$x in $tracks} continue
    lappend blockages [odb::dbObstruction_create $block $m9 [expr {$x - $half}] $bottom [expr {$x + $half}] $top]
}
foreach blockage $blockages {
    $blockage setEffectiveWidth [expr {2 * $half}]
}
puts "route: [llength $blockages] M9 blockages leave tracks [lmap x $tracks { expr {$x / double($dbu)} }] free"

# Detailed route
detailed_route -output_drc $::env(BUILD)/4_route_drc.rpt -droute_end_iter 64 -verbose 1

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

save_stage 4_route
