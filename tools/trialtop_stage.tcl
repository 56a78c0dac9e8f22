# laypnr entry for one layout stage of the trial top: names the checks that end the run, then sources the stage's script
set checks {
    2_floorplan {placement}
    3_grid {placement power_grid}
    4_route {placement power_grid routed route_violations}
    5_finish {placement power_grid routed route_violations}
}
check_run [dict get $checks $::env(STAGE)]
source $::env(STAGE_SCRIPT)
