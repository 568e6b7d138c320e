# RELEASE 1.4: THE TILE AT 1.35168 GHZ
# The tile built by make from the checkout at this grade's period, 739.8 ps
# in func, in the outline, pins and floorplan of release 1.2. The same layout
# is signed off at 1.2288 GHz by signoff/rse_tile.toml; what both share is
# in signoff/rse_tile.shared.toml.
include = ["signoff/rse_tile-1g35.limits.toml", "signoff/rse_tile.shared.toml"]
design = "designs/rse_tile-1g35.json"

[[mode]]
name = "func"
sdc = ["constraints/rse_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_tile/shift.sdc"]

# RELEASE 1.5 GOAL
# Full-load power of the tile bench at sign-off, 10% below release 1.4's
# 13.977 mW at 739.8 ps.
[[goal]]
figure = "power_mw"
max = 12.58
