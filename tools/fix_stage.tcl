# laypnr entry for the metal-fix stage: the checks that end a routed stage, then its script
check_run {placement power_grid clocked routed route_violations antennas}

# The stage times its rerouted nets on their global routes while every other net is routed already.
check_run -allow STA-9774
source $::env(STAGE_SCRIPT)
