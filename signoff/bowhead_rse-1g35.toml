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
# The top's own cells: sign-off's power less its macros (the memories and
# the tiles as the power check counts them). Release 1.4's layouts, built
# again from f4de866 (the tile's figures equal to its recorded ones), gave
# power_mw 57.672 and macro_power_mw 46.071 mW at 739.8 ps with --only power,
# so 11.601 mW of the top's own (runs/22_top_power_attempts.rst); the goal is
# 10% lower.
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
max = 10.44
