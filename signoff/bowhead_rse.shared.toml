# THE TOP AT BOTH GRADES
# What signoff/bowhead_rse-1g35.toml (1.35168 GHz) and
# signoff/bowhead_rse.toml (1.2288 GHz) share: the one layout, built at
# 739.8 ps with the tile's layout in its GDS and timing views, and
# everything that does not depend on the clock. Each of them includes this
# file after its locked limits, gives its own design and modes, and names
# in tile_report the tile's sign-off run at its grade. The modes stay in
# the grade's file because the first mode listed is the main one, and an
# included file's modes would come first.
patience = 3

[vars]
tile_views = "build/1g35/rse_tile"

[files]
synth = "build/1g35/bowhead_rse/synth/netlist.v"
def = "build/1g35/bowhead_rse/5_final.def"
gds = "build/1g35/bowhead_rse/5_final.gds"

# PORTS BEYOND THE LOCKED BUDGETS
# Every port is driven by a BUFx4 and loaded with 10 fF. Scan ports carry
# 162.8 ps in func, where they are unused, as the tile's ports do, and every
# port a fifth of the 10 ns shift clock in shift.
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
gds = "build/1g35/rse_tile/5_final.gds"
report = "$tile_report"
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
