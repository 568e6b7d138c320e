kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["tick"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

[[goal]]
figure = "bench_max_pass_cycles"
max = 640

[[goal]]
figure = "bench_max_tap_latency_cycles"
max = 48

# Outline frozen at RTL freeze: bounding box 328.752 x 250.8 um, notch 131.49 x 125.4 um
[[goal]]
figure = "die_area_um2"
max = 82451.1
