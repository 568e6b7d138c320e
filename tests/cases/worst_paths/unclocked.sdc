# The derates of the tile's constraints without its clock: nothing is
# timed. A bad input for scripts/worst_paths.tcl.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
