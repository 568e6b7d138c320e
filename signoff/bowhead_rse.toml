# RELEASE 1.4: THE TOP AT 1.2288 GHZ
# The layout that signoff/bowhead_rse-1g35.toml signs off at 1.35168 GHz,
# judged at the specification's own clock, 813.8 ps in func, with the
# mission grade's limits (2.5 mW for each memory). What both share is in
# signoff/bowhead_rse.shared.toml.
include = ["signoff/bowhead_rse.limits.toml", "signoff/bowhead_rse.shared.toml"]
design = "designs/bowhead_rse.json"

# The tile's sign-off run at this grade, which the levels check reads.
[vars]
tile_report = "build/signoff/rse_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/bowhead_rse/func_1g23.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bowhead_rse/shift.sdc"]

# RELEASE 1.5 GOAL
# The top's own cells: sign-off's power less its macros (the memories and
# the tiles as the power check counts them). Release 1.4's layouts, built
# again from f4de866 (the tile's figures equal to its recorded ones), gave
# power_mw 52.533 and macro_power_mw 41.965 mW at 813.8 ps with --only power,
# so 10.569 mW of the top's own (runs/22_top_power_attempts.rst); the goal is
# 10% lower.
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
max = 9.51
