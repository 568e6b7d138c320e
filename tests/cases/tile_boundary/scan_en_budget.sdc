# A bad input for scripts/tile_boundary.tcl: the tile's shift constraints
# with scan_en's budget at the top's own 2.0 ns input budget alone, as before
# release 1.4, which the top's scan enable tree overruns. make
# tile-boundary-cases expects scan_en to fail in shift while scan_in and
# scan_out pass.
source constraints/rse_tile/shift.sdc
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
