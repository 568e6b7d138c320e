# RELEASE 1.4: THE TOP AT 1.35168 GHZ
# The top built by make from the checkout at this grade's period, 739.8 ps
# in func, in the outline, pins and floorplan of release 1.2, with the
# tile's layout in its GDS and timing views. The same layout is signed off
# at 1.2288 GHz by signoff/bowhead_rse.toml; what both share is in
# signoff/bowhead_rse.shared.toml.
include = ["signoff/bowhead_rse-1g35.limits.toml", "signoff/bowhead_rse.shared.toml"]
design = "designs/bowhead_rse-1g35.json"

# The tile's sign-off run at this grade, which the levels check reads.
[vars]
tile_report = "build/signoff/rse_tile-1g35/report.json"

[[mode]]
name = "func"
sdc = ["constraints/bowhead_rse/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bowhead_rse/shift.sdc"]

# RELEASE 1.5 GOAL
# The top's own cells: its power less its macros (seven memories at
# 2.75 mW, eight tiles at the tile's own sign-off figure). Release 1.4's
# recorded power_mw of 169.489 mW less 7 x 2.75 and 8 x 13.977 mW leaves
# 38.423 mW, from which the goal is 10% lower. The 1.4 value is derived
# from recorded figures, not read from a report of macro_power_mw.
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
max = 34.58
