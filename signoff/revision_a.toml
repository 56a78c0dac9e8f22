# Revision A, signed off from the repository root
[files]
synth = "build/flow/main/1_synth.v"
def = "build/flow/main/8_finish.def"
gds = "build/flow/main/8_finish.gds"
