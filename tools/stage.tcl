# laypnr entry for one layout stage: names the checks that end the run, then sources the stage's script
set checks {
    2_floorplan {}
    3_grid {power_grid}
    4_scan {power_grid}
    5_place {placement power_grid}
    6_cts {placement power_grid clocked}
    7_route {placement power_grid clocked routed route_violations}
    8_finish {placement power_grid clocked routed route_violations antennas}
    9_eco {placement power_grid clocked routed route_violations antennas}
    views_slow {}
    views_typical {}
    views_fast {}
}
check_run [dict get $checks $::env(STAGE)]
source $::env(STAGE_SCRIPT)
