# RELEASE 1.2: THE TILE'S METAL-ONLY ECO
# The ECO layout of make rse_tile-eco (eco.mk): release 1.1's tile, rebuilt
# and checked against its recorded hash, with the symmetric tap saturation
# made in spare gates and metal. The design is the patched RTL, model and
# bench (eco/release_1_2.patch applied under build/eco/src by make
# eco-sources), and the equivalence reference is the patched RTL's
# synthesis. signoff/rse_tile.toml stays the configuration of release 1.1.
include = "signoff/rse_tile.limits.toml"
design = "designs/rse_tile-eco.json"

[files]
synth = "build/eco/rse_tile/synth/netlist.v"
def = "build/eco/rse_tile/6_eco.def"
gds = "build/eco/rse_tile/6_eco.gds"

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

# SPARE CELLS
# The spare gates (spare_g*) have no [[allow]] entry: the structure check
# reports neither their tied inputs nor their open outputs, and it fails an
# allowance that matches no finding.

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

# The tile's sign-off bench is its own, tb/rse_tile_tb.sv (designs/rse_tile.json).
# The top never makes gaps inside clusters, resets in mid-cluster or lane
# changes within a pass, so from the top's bench alone these stages of the
# tile cannot be seen. The top's bench still tests the tile where it stands,
# as dut.u_tile_0 to dut.u_tile_7, in the top's own sign-off.

# POWER
# The run test=workload is the tile's full load as the top's full-load run
# gives it; its window is the steady traffic, from the first ray to the last
# tap word.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# FROZEN
# Against release 1.1's final layout, rebuilt by make from the 1.1 sources
# and checked against the hash in doc/release_notes.rst before the ECO
# starts. The change adds and takes away wires on M1 to M3 and vias V1 and
# V2 only (doc/specification.rst, "Release 1.2"): M4 and above and the cuts
# V3 and above are frozen with the base layers, the pins and the outline.
[frozen]
start = "build/rse_tile/5_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 is a metal-only change on the spare gates of release 1.1"

# ECO GOALS
# No cell added, removed, moved or resized; at most the nets that the
# specification counts for the change are rerouted.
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
max = 204

# FAULTS
# The three mutants of the new logic, each a patch of eco/release_1_2.patch,
# must fail the patched bench: bit 0 passed through without the OR, bit 9
# left out of the zero test of bits 14 to 1, and the bit 15 term removed.
[[fault]]
patch = "eco/faults/saturation_bit0_or_removed.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/saturation_zero_test_bit9.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/saturation_sign_term_removed.patch"
build = "make eco-sources"
fails = "bench"

# A base whose final DEF differs from release 1.1's (one filler cell moved)
# stops the ECO build at its base check.
[[fault]]
name = "changed_base"
build = "python3 tests/cases/eco_base/change_base.py build/rse_tile/5_final.def"
needs = ["build/rse_tile/5_final.def"]
command = "python3 scripts/check_base.py rse_tile build/rse_tile/5_final.def doc/release_notes.rst 1.1"
says = "differs from release 1.1"
