# Trial top: the upmixer's hand-off views placed, fed and routed in a top,
# held to the upmixer's requirements and integration notes
kind = "block"
kit = "asap7"

# the top's own logic: none planned (its port and feedthrough buffers are not counted)
cells = 50

# the top's grid alone; the block keeps its own 1.5% per rail, so the two stay within 3%
[limits]
ir_drop_pct = 1.5

# the top may route over the block on M9, between its supply straps
[routing]
top_layer = "M9"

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

# frame-store link: 580 ps at the block's pins, less 30 ps for the top's stand-in
# driver or receiver (BUFx2_ASAP7_75t_R) and its wire to the pin
[[timing.port]]
name = ["fs_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# job control: 400 ps at the block's pins, less the same 30 ps
[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# feedthrough over the block, south to north: 288 ps for the crossing
[[timing.port]]
name = ["thru_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# feedthrough in scan shift: 10% of the period for the crossing
[[timing.port]]
name = ["thru_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# scan shift: 50% at the block's pins, less the same 30 ps
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 49.4]
output_pct = [0, 49.4]

# the other ports in the functional mode (scan, reset, tick): 50% at the block's pins, less the same 30 ps
[[timing.port]]
name = ["*"]
input_pct = [0, 46.7]
output_pct = [0, 46.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload through the top, two lanes
[[goal]]
figure = "bench_pair_hop_cycles"
max = 5500
