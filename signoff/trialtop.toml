# Trial top: the hand-off views of A1 or B1 placed, fed and routed in a top, signed off from the root of
# that revision's tree (build/reva1/src or build/revb1/src)
include = ["signoff/trialtop.limits.toml", "signoff/trialtop_$revision.toml"]
name = "trialtop-$revision"
design = "designs/trialtop.json"

[vars]
revision = "a1"

[[mode]]
name = "func"
sdc = ["constraints/trialtop_func.sdc"]
vars = { REVISION = "$revision" }

[[mode]]
name = "shift"
sdc = ["constraints/trialtop_shift.sdc"]
vars = { REVISION = "$revision" }

# The port budgets count from virtual clocks that stand for clk at the chip's registers (the block's
# reference register, and the feedthrough's two ends), so they keep clk's locked period and uncertainty.
[[timing.clock]]
name = ["reference", "crossing"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reference", "crossing"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Kit macros inside the block, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# The block as released: its abstract and timing views, the GDS that its own sign-off judged, and that run
[[macro]]
name = "upmixer"
lef = "views/revision_$revision/upmixer.lef"
gds = "build/flow/rev$revision/9_fix.gds"
lib = { slow = "views/revision_$revision/upmixer_slow.lib", typical = "views/revision_$revision/upmixer_typical.lib", fast = "views/revision_$revision/upmixer_fast.lib" }
report = "../../signoff/upmixer-$revision/report.json"

# The synchronizers of both asynchronous inputs lie inside the block, which this level sees by its views
# alone, and the block's own sign-off run checks them (crossings passed there).
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "asynchronous reset pin, synchronized by two flops inside the hardened block, whose own run checks the scheme"

[[crossing]]
scheme = "other"
from = ["ref_tick"]
reason = "hop tick from the 27 MHz station reference, synchronized by two flops inside the hardened block, whose own run checks the scheme"

# Feed points on every Pad strap: both ends, where a chip grid continues past the outline, and four columns
# over the block 48 um apart, where the chip's supply must land on the straps (run record Trial top)
[power]
workload = "test=workload"

# Written by flow/trialtop/feed_points.py --columns 6 from the routed top
[power.sources]
VDD = [
    ["Pad", 1.540, 16.040], ["Pad", 49.524, 16.040], ["Pad", 97.508, 16.040], ["Pad", 145.492, 16.040],
    ["Pad", 193.476, 16.040], ["Pad", 241.460, 16.040], ["Pad", 1.540, 37.640], ["Pad", 49.524, 37.640],
    ["Pad", 97.508, 37.640], ["Pad", 145.492, 37.640], ["Pad", 193.476, 37.640], ["Pad", 241.460, 37.640],
    ["Pad", 1.540, 59.240], ["Pad", 49.524, 59.240], ["Pad", 97.508, 59.240], ["Pad", 145.492, 59.240],
    ["Pad", 193.476, 59.240], ["Pad", 241.460, 59.240], ["Pad", 1.540, 80.840], ["Pad", 49.524, 80.840],
    ["Pad", 97.508, 80.840], ["Pad", 145.492, 80.840], ["Pad", 193.476, 80.840], ["Pad", 241.460, 80.840],
    ["Pad", 1.540, 102.440], ["Pad", 49.524, 102.440], ["Pad", 97.508, 102.440], ["Pad", 145.492, 102.440],
    ["Pad", 193.476, 102.440], ["Pad", 241.460, 102.440], ["Pad", 1.540, 124.040], ["Pad", 49.524, 124.040],
    ["Pad", 97.508, 124.040], ["Pad", 145.492, 124.040], ["Pad", 193.476, 124.040], ["Pad", 241.460, 124.040],
    ["Pad", 1.540, 145.640], ["Pad", 49.524, 145.640], ["Pad", 97.508, 145.640], ["Pad", 145.492, 145.640],
    ["Pad", 193.476, 145.640], ["Pad", 241.460, 145.640], ["Pad", 1.540, 167.240], ["Pad", 49.524, 167.240],
    ["Pad", 97.508, 167.240], ["Pad", 145.492, 167.240], ["Pad", 193.476, 167.240], ["Pad", 241.460, 167.240],
]
VSS = [
    ["Pad", 1.540, 26.840], ["Pad", 49.524, 26.840], ["Pad", 97.508, 26.840], ["Pad", 145.492, 26.840],
    ["Pad", 193.476, 26.840], ["Pad", 241.460, 26.840], ["Pad", 1.540, 48.440], ["Pad", 49.524, 48.440],
    ["Pad", 97.508, 48.440], ["Pad", 145.492, 48.440], ["Pad", 193.476, 48.440], ["Pad", 241.460, 48.440],
    ["Pad", 1.540, 70.040], ["Pad", 49.524, 70.040], ["Pad", 97.508, 70.040], ["Pad", 145.492, 70.040],
    ["Pad", 193.476, 70.040], ["Pad", 241.460, 70.040], ["Pad", 1.540, 91.640], ["Pad", 49.524, 91.640],
    ["Pad", 97.508, 91.640], ["Pad", 145.492, 91.640], ["Pad", 193.476, 91.640], ["Pad", 241.460, 91.640],
    ["Pad", 1.540, 113.240], ["Pad", 49.524, 113.240], ["Pad", 97.508, 113.240], ["Pad", 145.492, 113.240],
    ["Pad", 193.476, 113.240], ["Pad", 241.460, 113.240], ["Pad", 1.540, 134.840], ["Pad", 49.524, 134.840],
    ["Pad", 97.508, 134.840], ["Pad", 145.492, 134.840], ["Pad", 193.476, 134.840], ["Pad", 241.460, 134.840],
    ["Pad", 1.540, 156.440], ["Pad", 49.524, 156.440], ["Pad", 97.508, 156.440], ["Pad", 145.492, 156.440],
    ["Pad", 193.476, 156.440], ["Pad", 241.460, 156.440],
]

# Two feedthrough bits swapped in the top's RTL: the testbench's walking one and zero must catch it
[[fault]]
patch = "tests/faults/trialtop_swapped_bits.patch"
fails = "bench"
