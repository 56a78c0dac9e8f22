# Revision B, signed off from the root of the revision B tree (build/revb/src)
[files]
synth = "build/flow/revb/1_synth.v"
def = "build/flow/revb/8_finish.def"
gds = "build/flow/revb/8_finish.gds"

# Revision A's final layout lies two levels above the revision B tree's root.
[frozen]
start = "../../flow/main/8_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B is a functional ECO in revision A's outline, so cells and wires change while the ports, pin shapes, pin order and die stay as they are"

# Hand-off views, committed and rebuilt by make views from the repository root. From this tree's root
# the committed copies are those that eco/apply.sh brings along, and the built ones lie two levels up.
[[rebuilt]]
committed = "views/revision_b/*.lib"
built = "../../views/revision_b/*.lib"

[[rebuilt]]
committed = "views/revision_b/upmixer.lef"
built = "../../views/revision_b/upmixer.lef"

[[rebuilt]]
committed = "views/revision_b/*.sdc"
built = "../../views/revision_b/*.sdc"
