# Trial top of revision A1, signed off from the root of the revision A1 tree
[files]
synth = "build/trialtop/1_synth.v"
def = "build/trialtop/5_finish.def"
gds = "build/trialtop/5_finish.gds"
