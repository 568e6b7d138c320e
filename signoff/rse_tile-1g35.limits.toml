# Release 1.3, the 1.35168 GHz speed grade of the tile: the limits of
# rse_tile.limits.toml with the functional clock at 739.8 ps (1.35168 GHz,
# ten cycles a sample at 135.168 MSPS). Scan shift stays at 100 MHz; the
# outline is the one frozen at RTL freeze.
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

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

# Outline frozen at RTL freeze: die 43.2 x 112.32 um
[[goal]]
figure = "die_area_um2"
max = 4852.3
