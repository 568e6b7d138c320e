# RELEASE 1.3: THE 1.35168 GHZ SPEED GRADE OF THE TILE
# The tile built by make from the checkout at the grade's period, 739.8 ps in
# func, in the outline, pins and floorplan of release 1.2.
include = "signoff/rse_tile-1g35.limits.toml"
design = "designs/rse_tile-1g35.json"

[files]
synth = "build/1g35/rse_tile/synth/netlist.v"
def = "build/1g35/rse_tile/5_final.def"
gds = "build/1g35/rse_tile/5_final.gds"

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
# doc/flow.rst: 162.8 ps on each side in func, a fixed time since the top's
# side of these paths does not shrink with the period, and a fifth of the
# 10 ns period in shift. Every input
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

# The tile's sign-off bench is its own, tb/rse_tile_tb.sv (designs/rse_tile-1g35.json).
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

# FAULTS
# The three mutants of the symmetric saturation, each a patch of
# rtl/rse_tile.sv, must fail the tile's bench: bit 0 passed through without
# the OR, bit 9 left out of the zero test of bits 14 to 1, and the bit 15
# term removed. The bench compiles the patched RTL, so no build step is needed.
[[fault]]
patch = "tests/cases/saturation/saturation_bit0_or_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/saturation/saturation_zero_test_bit9.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/saturation/saturation_sign_term_removed.patch"
fails = "bench"
