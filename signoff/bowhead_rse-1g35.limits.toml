# Release 1.3, the 1.35168 GHz speed grade of the engine: the limits of
# bowhead_rse.limits.toml with the functional clock at 739.8 ps (1.35168 GHz,
# ten cycles a sample at 135.168 MSPS). The port budgets stay in ps, since
# the fabric and the convolver take the same time at either clock. Each
# SRAM's 2.5 mW at 1.2288 GHz scales with the clock to 2.75 mW. Scan shift
# stays at 100 MHz; the outline is the one frozen at RTL freeze.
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
macro_mw.fakeram_256x128 = 2.75

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7398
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
