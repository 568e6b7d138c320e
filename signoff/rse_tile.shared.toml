# THE TILE AT BOTH GRADES
# What signoff/rse_tile-1g35.toml (1.35168 GHz) and signoff/rse_tile.toml
# (1.2288 GHz) share: the one layout, built at 739.8 ps, and everything that
# does not depend on the clock. Each of them includes this file after its
# locked limits and gives its own design and modes. The modes stay in the
# grade's file because the first mode listed is the main one, and an
# included file's modes would come first.

[files]
synth = "build/1g35/rse_tile/synth/netlist.v"
def = "build/1g35/rse_tile/5_final.def"
gds = "build/1g35/rse_tile/5_final.gds"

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
# One entry for each group of ports in constraints/rse_tile/func_clock.sdc
# and shift.sdc, with the same values. In func they are fixed times, the
# same at both grades, since the top's side of these paths does not change
# with the period; in shift scan_en has the top's 2.0 ns and its tree, and
# every other group a fifth of the 10 ns clock. An input may change 25 ps
# before the mean clock arrival, and an output holds until it. The first
# entry that names a port binds, so the scan groups of shift come ahead of
# the entry for every other port. Every input is driven by a buffer of the
# top and every output loads about 75 um of wire.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["ray_valid_next", "ray_valid", "ray_first", "ray_last"]
modes = ["func"]
input_ns = [-0.025, 0.4]

[[timing.port]]
name = ["ray_phasor*"]
modes = ["func"]
input_ns = [-0.025, 0.45]

[[timing.port]]
name = ["ray_rx_gain*"]
modes = ["func"]
input_ns = [-0.025, 0.44]

[[timing.port]]
name = ["ray_tx_gain*"]
modes = ["func"]
input_ns = [-0.025, 0.455]

[[timing.port]]
name = ["lane_en*"]
modes = ["func"]
input_ns = [-0.025, 0.21]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [-0.025, 0.25]

[[timing.port]]
name = ["tap_word*"]
modes = ["func"]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["tap_valid"]
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [-0.025, 0.1628]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.025, 0.1628]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1628]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [-0.025, 3.7]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.025, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.025, 2.0]
output_ns = [0.0, 2.0]

# The tile's sign-off bench is its own, tb/rse_tile_tb.sv (the grade's
# designs/rse_tile*.json). The top never makes gaps inside clusters, resets
# in mid-cluster or lane changes within a pass, so from the top's bench
# alone these stages of the tile cannot be seen. The top's bench still
# tests the tile where it stands, as dut.u_tile_0 to dut.u_tile_7, in the
# top's own sign-off.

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
