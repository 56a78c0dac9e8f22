# Upmixer, the specification's limits for revisions A and B
kind = "block"
kit = "asap7"

# planned size, as a ceiling for synthesis
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# asynchronous inputs (rst_n, ref_tick)
[timing]
max_delay_ns = 0.888

# core clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

# scan shift, 200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# frame-store link
[[timing.port]]
name = ["fs_*"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

# job control
[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# IR analysis takes 4 mW for each macro
[power]
macro_mw = { fakeregfile_128x64 = 4.0, fakeram_256x64 = 4.0, fakeram_256x128 = 4.0, fakeram7_256x32 = 4.0 }

# sustained workload, two lanes
[[goal]]
figure = "bench_pair_hop_cycles"
max = 5500

# outline fixed at revision A's RTL freeze: 225.666 x 162.540 um, 49% of the core outside the macros
[[goal]]
figure = "die_area_um2"
max = 36680
