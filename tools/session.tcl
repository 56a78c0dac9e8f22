# laypnr entry for a session on a finished layout or on its hand-off views: no run-end checks, then its script
check_run {}
source $::env(STAGE_SCRIPT)
