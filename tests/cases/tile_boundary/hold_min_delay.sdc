# A bad input for scripts/tile_boundary.tcl: the tile's functional
# constraints with a minimum input delay of 50 ps on rst, later than the
# top's earliest change at that pin (about 8 ps after the mean clock
# arrival at the tile's registers on the layouts of release 1.3). make
# tile-boundary-cases expects the hold check of rst to fail.
source constraints/rse_tile/func.sdc
set_input_delay {*}$outside -min 50 [get_ports rst]
