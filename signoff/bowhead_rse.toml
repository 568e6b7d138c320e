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
# The top's own cells: its power less its macros (seven memories at
# 2.75 mW, eight tiles at the tile's own sign-off figure). Release 1.4's
# recorded power_mw of 154.284 mW less 7 x 2.75 and 8 x 12.719 mW leaves
# 33.282 mW, from which the goal is 10% lower. The 1.4 value is derived
# from recorded figures, not read from a report of macro_power_mw.
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
max = 29.95
