# RELEASE 1.2: THE TOP'S ECO
# The top of release 1.1, copied unchanged by make bowhead_rse-eco-layout
# (eco.mk) once its rebuilt final DEF matched the hash of 1.1, with the ECO
# tile in its GDS and timing views. The design is the patched RTL, model and
# bench (make eco-sources); the equivalence reference is the patched RTL's
# synthesis. signoff/bowhead_rse.toml stays the configuration of 1.1.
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

# FROZEN
# Against release 1.1's top, rebuilt by make and checked against the hash in
# doc/release_notes.rst: the top changes nothing of its own, so its netlist,
# placement, base layers, clock tree, pins, outline and every metal and cut
# layer are frozen.
[frozen]
start = "build/bowhead_rse/5_final.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 changes the tile only; the top takes the ECO tile with the same abstract"

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
