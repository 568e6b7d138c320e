# A bad input for scripts/tile_boundary.tcl: the top's functional
# constraints with every path across a tile's pins cut, so that no path of
# either class is timed. make tile-boundary-cases expects the check to fail.
source constraints/bowhead_rse/func.sdc
set_false_path -through [get_pins u_tile_*/*]
