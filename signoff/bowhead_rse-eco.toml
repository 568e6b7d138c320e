# RELEASE 1.2: THE TOP WITH THE ECO TILE
# An ordinary top sign-off of release 1.1's top, unchanged, with the ECO
# tile in its GDS and timing views. The design is the patched RTL, model and
# bench (make eco-sources); the equivalence reference is the patched RTL's
# synthesis. signoff/bowhead_rse.toml stays the configuration of 1.1.
#
# The top takes no change of its own in release 1.2, so it has no ECO to
# compare and this file has no [frozen] table and no ECO goals (cells added,
# removed, moved or resized, nets rerouted): the command's frozen check
# compares a change with its start and refuses a final layout equal to it.
# That the top's layout is 1.1's is shown by the build: the rebuilt 1.1 top's
# final DEF must hash to the sum that 1.1 recorded (make
# bowhead_rse-base-check), and the top's ECO stage copies it unchanged and
# stops unless the copy is still 1.1's (make bowhead_rse-eco-frozen, eco.mk).
include = "signoff/bowhead_rse.limits.toml"
design = "designs/bowhead_rse-eco.json"
patience = 3

[vars]
tile_views = "build/eco/rse_tile/views"

[files]
synth = "build/eco/bowhead_rse/synth/netlist.v"
def = "build/eco/bowhead_rse/6_eco.def"
gds = "build/eco/bowhead_rse/6_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/bowhead_rse/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bowhead_rse/shift.sdc"]

# PORTS BEYOND THE LOCKED BUDGETS
# Every port is driven by a BUFx4 and loaded with 10 fF. Scan ports carry a
# fifth of the period in func, where they are unused, and every port a fifth
# of the 10 ns shift clock in shift.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1628]
output_ns = [0.0, 0.1628]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rse_tile"
lef = "$tile_views/rse_tile.lef"
gds = "build/eco/rse_tile/6_eco.gds"
report = "build/signoff/rse_tile-eco/report.json"
lib = { slow = "$tile_views/rse_tile_SS.lib", typical = "$tile_views/rse_tile_TT.lib", fast = "$tile_views/rse_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the stitch joins the tiles' scan inputs, tied low in the RTL, to the chains, and they act only in shift"

# SPARE CELLS
# The spare gates (spare_g*) have no [[allow]] entry: the structure check
# reports neither their tied inputs nor their open outputs, and it fails an
# allowance that matches no finding.

# RESET
# rst_n is asynchronous at the pin and reaches only the two-register
# synchronizer, whose output starts the synchronous reset tree.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin, synchronized by rse_sync"

# In shift the synchronizer's registers sit on a scan chain and take their
# scan input, so the reset path is not exercised there.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift, in which the synchronizer's registers shift through their scan inputs"
