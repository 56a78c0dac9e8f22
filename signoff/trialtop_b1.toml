# Trial top of revision B1, signed off from the root of the revision B1 tree
[files]
synth = "build/trialtop/1_synth.v"
def = "build/trialtop/5_finish.def"
gds = "build/trialtop/5_finish.gds"
