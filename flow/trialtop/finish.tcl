# Fill and the final database of the trial top
source flow/trialtop/settings.tcl
open_stage 4_route

# Fill
# Each threshold voltage has its own implant, so every gap gets a filler of its neighbours' flavour.
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 5_finish
write_verilog $::env(BUILD)/5_finish.v
