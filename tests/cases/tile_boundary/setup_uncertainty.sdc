# A bad input for scripts/tile_boundary.tcl: the top's functional
# constraints with a setup uncertainty of 500 ps, which leaves every path
# across a tile's pins with a negative slack. make tile-boundary-cases
# expects the check to fail on it.
source constraints/bowhead_rse/func.sdc
set_clock_uncertainty -setup 500 [get_clocks clk]
