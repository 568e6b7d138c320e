# RELEASE 1.4: THE TILE AT 1.2288 GHZ
# The layout that signoff/rse_tile-1g35.toml signs off at 1.35168 GHz,
# judged at the specification's own clock, 813.8 ps in func, with the
# mission grade's limits. What both share is in
# signoff/rse_tile.shared.toml.
include = ["signoff/rse_tile.limits.toml", "signoff/rse_tile.shared.toml"]
design = "designs/rse_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/rse_tile/func_1g23.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_tile/shift.sdc"]

# RELEASE 1.5 GOAL
# Full-load power of the tile bench at sign-off, 10% below release 1.4's
# 12.719 mW at 813.8 ps.
[[goal]]
figure = "power_mw"
max = 11.45
