# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table and tap memories come with a typical view only, so their own
# delays carry twice the derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# Only the chains are timed for their own sake in shift; every port gets a
# fifth of the slow period, so that no path is left unconstrained.
set cfg_delay 2000
set tick_delay 2000
set tap_delay 2000
set scan_delay 2000

source [file join [file dirname [info script]] interfaces.sdc]

# SCAN ENABLE
# Left free in shift, so that every clock gate and scan flop is timed with
# its test path. Its fall is timed at the 10 ns clock because at least one
# slow cycle passes between the last shift and the first capture pulse.
set_input_delay {*}$outside -max $scan_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
