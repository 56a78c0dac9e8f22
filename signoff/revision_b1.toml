# Revision B1, signed off from the root of the revision B1 tree (build/revb1/src)
[files]
synth = "build/flow/revb1/1_synth.v"
def = "build/flow/revb1/9_fix.def"
gds = "build/flow/revb1/9_fix.gds"

# Revision B's final layout lies in revision B's tree, beside this one.
[frozen]
start = "../../revb/src/build/flow/revb/8_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "revision B1 is a metal-only change of revision B's routed layout: the completion stamp's prescaler and the capability word's version field are built from spare cells that are already placed and clocked, so only wires and vias change"

# No cell is added, removed, resized or moved by a metal-only change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The metal-fix stage routes these 21 nets again, the eight new ones (eco_*) and those whose pins
# moved, and no other (build/flow/revb1/9_fix_nets.txt):
#   _000488_ _015320_ _045092_ _050221_ _085832_ eco_capability_bit9 eco_count_bit0_gated_n
#   eco_count_bit0_select eco_prescale_full_n eco_prescale_p0_next eco_prescale_p1_next eco_prescale_p1_same
#   eco_scan_chain1 net8002 spare_00_d spare_00_low spare_00_q spare_01_d spare_01_low spare_01_q spare_11_low
[[goal]]
figure = "nets_rerouted"
max = 21

# Hand-off views, committed and rebuilt by make views from the repository root
[[rebuilt]]
committed = "views/revision_b1/*.lib"
built = "../../views/revision_b1/*.lib"

[[rebuilt]]
committed = "views/revision_b1/upmixer.lef"
built = "../../views/revision_b1/upmixer.lef"

[[rebuilt]]
committed = "views/revision_b1/*.sdc"
built = "../../views/revision_b1/*.sdc"

# Feed points where the top's Pad straps cross the M9 straps, 21.6 um apart on each strap, at the phase
# that gave the worst drop (written by flow/feed_points.py)
[power.sources]
VDD = [
    ["M9", 203.360, 22.156], ["M9", 203.360, 43.756], ["M9", 203.360, 65.356], ["M9", 203.360, 86.956],
    ["M9", 203.360, 108.556], ["M9", 203.360, 130.156], ["M9", 203.360, 151.756], ["M9", 181.760, 22.156],
    ["M9", 181.760, 43.756], ["M9", 181.760, 65.356], ["M9", 181.760, 86.956], ["M9", 181.760, 108.556],
    ["M9", 181.760, 130.156], ["M9", 181.760, 151.756], ["M9", 160.160, 22.156], ["M9", 160.160, 43.756],
    ["M9", 160.160, 65.356], ["M9", 160.160, 86.956], ["M9", 160.160, 108.556], ["M9", 160.160, 130.156],
    ["M9", 160.160, 151.756], ["M9", 138.560, 22.156], ["M9", 138.560, 43.756], ["M9", 138.560, 65.356],
    ["M9", 138.560, 86.956], ["M9", 138.560, 108.556], ["M9", 138.560, 130.156], ["M9", 138.560, 151.756],
    ["M9", 116.960, 22.156], ["M9", 116.960, 43.756], ["M9", 116.960, 65.356], ["M9", 116.960, 86.956],
    ["M9", 116.960, 108.556], ["M9", 116.960, 130.156], ["M9", 116.960, 151.756], ["M9", 95.360, 22.156],
    ["M9", 95.360, 43.756], ["M9", 95.360, 65.356], ["M9", 95.360, 86.956], ["M9", 95.360, 108.556],
    ["M9", 95.360, 130.156], ["M9", 95.360, 151.756], ["M9", 73.760, 22.156], ["M9", 73.760, 43.756],
    ["M9", 73.760, 65.356], ["M9", 73.760, 86.956], ["M9", 73.760, 108.556], ["M9", 73.760, 130.156],
    ["M9", 73.760, 151.756], ["M9", 52.160, 22.156], ["M9", 52.160, 43.756], ["M9", 52.160, 65.356],
    ["M9", 52.160, 86.956], ["M9", 52.160, 108.556], ["M9", 52.160, 130.156], ["M9", 52.160, 151.756],
    ["M9", 30.560, 22.156], ["M9", 30.560, 43.756], ["M9", 30.560, 65.356], ["M9", 30.560, 86.956],
    ["M9", 30.560, 108.556], ["M9", 30.560, 130.156], ["M9", 30.560, 151.756], ["M9", 8.960, 22.156],
    ["M9", 8.960, 43.756], ["M9", 8.960, 65.356], ["M9", 8.960, 86.956], ["M9", 8.960, 108.556],
    ["M9", 8.960, 130.156], ["M9", 8.960, 151.756],
]
VSS = [
    ["M9", 222.160, 23.900], ["M9", 222.160, 45.500], ["M9", 222.160, 67.100], ["M9", 222.160, 88.700],
    ["M9", 222.160, 110.300], ["M9", 222.160, 131.900], ["M9", 222.160, 153.500], ["M9", 200.560, 23.900],
    ["M9", 200.560, 45.500], ["M9", 200.560, 67.100], ["M9", 200.560, 88.700], ["M9", 200.560, 110.300],
    ["M9", 200.560, 131.900], ["M9", 200.560, 153.500], ["M9", 178.960, 23.900], ["M9", 178.960, 45.500],
    ["M9", 178.960, 67.100], ["M9", 178.960, 88.700], ["M9", 178.960, 110.300], ["M9", 178.960, 131.900],
    ["M9", 178.960, 153.500], ["M9", 157.360, 23.900], ["M9", 157.360, 45.500], ["M9", 157.360, 67.100],
    ["M9", 157.360, 88.700], ["M9", 157.360, 110.300], ["M9", 157.360, 131.900], ["M9", 157.360, 153.500],
    ["M9", 135.760, 23.900], ["M9", 135.760, 45.500], ["M9", 135.760, 67.100], ["M9", 135.760, 88.700],
    ["M9", 135.760, 110.300], ["M9", 135.760, 131.900], ["M9", 135.760, 153.500], ["M9", 114.160, 23.900],
    ["M9", 114.160, 45.500], ["M9", 114.160, 67.100], ["M9", 114.160, 88.700], ["M9", 114.160, 110.300],
    ["M9", 114.160, 131.900], ["M9", 114.160, 153.500], ["M9", 92.560, 23.900], ["M9", 92.560, 45.500],
    ["M9", 92.560, 67.100], ["M9", 92.560, 88.700], ["M9", 92.560, 110.300], ["M9", 92.560, 131.900],
    ["M9", 92.560, 153.500], ["M9", 70.960, 23.900], ["M9", 70.960, 45.500], ["M9", 70.960, 67.100],
    ["M9", 70.960, 88.700], ["M9", 70.960, 110.300], ["M9", 70.960, 131.900], ["M9", 70.960, 153.500],
    ["M9", 49.360, 23.900], ["M9", 49.360, 45.500], ["M9", 49.360, 67.100], ["M9", 49.360, 88.700],
    ["M9", 49.360, 110.300], ["M9", 49.360, 131.900], ["M9", 49.360, 153.500], ["M9", 27.760, 23.900],
    ["M9", 27.760, 45.500], ["M9", 27.760, 67.100], ["M9", 27.760, 88.700], ["M9", 27.760, 110.300],
    ["M9", 27.760, 131.900], ["M9", 27.760, 153.500], ["M9", 6.160, 23.900], ["M9", 6.160, 45.500],
    ["M9", 6.160, 67.100], ["M9", 6.160, 88.700], ["M9", 6.160, 110.300], ["M9", 6.160, 131.900],
    ["M9", 6.160, 153.500],
]
