# Revision A, signed off from the repository root
[files]
synth = "build/flow/main/1_synth.v"
def = "build/flow/main/8_finish.def"
gds = "build/flow/main/8_finish.gds"

# Hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/revision_a/*.lib"
built = "build/views/revision_a/*.lib"

[[rebuilt]]
committed = "views/revision_a/upmixer.lef"
built = "build/views/revision_a/upmixer.lef"

[[rebuilt]]
committed = "views/revision_a/*.sdc"
built = "build/views/revision_a/*.sdc"
