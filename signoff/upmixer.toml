include = ["signoff/upmixer.limits.toml", "signoff/revision_$revision.toml"]
name = "upmixer-$revision"
design = "design.json"

[vars]
revision = "a"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit macros with the project's own simulation models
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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops in umx_reset before the reset tree"

[[crossing]]
scheme = "synchroniser"
from = ["ref_tick"]
reason = "hop tick from the 27 MHz station reference, synchronized by two flops in umx_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

[power]
workload = "test=workload"

# The block keeps half of the specification's 3% per rail, since the top's drop adds to it
[[goal]]
figure = "ir_drop_pct"
max = 1.5
