include = "signoff/rse_tile.limits.toml"
design = "designs/rse_tile.json"

[files]
synth = "build/rse_tile/synth/netlist.v"
def = "build/rse_tile/5_final.def"
gds = "build/rse_tile/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# The bench's top holds the table memories around the tile.
[[macro]]
name = "fakeram_256x128"

# PORT BUDGETS
# The tile's budgets are derived from the top's trunk and return registers in
# doc/flow.rst: a fifth of the period on each side, in both modes. Every input
# is driven by a buffer of the top and every output loads about 75 um of wire.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.1628]
output_ns = [0.0, 0.1628]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

# The tile's own bench drives its ports with gaps inside clusters, resets in
# mid-cluster and lane changes, which the top never makes.
[[extra_bench]]
top = "rse_tile_tb"
files = ["model/rse_model_pkg.sv", "tb/rse_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=mixed +seed=1", "+test=mixed +seed=2", "+test=mixed +seed=3", "+test=extremes +seed=4", "+test=extremes +seed=5", "+test=reset +seed=6", "+test=reset +seed=7", "+test=dense +seed=8"]
