# CLOCK
# The layout is built at the 1.35168 GHz grade; the mode file of the
# 1.2288 GHz grade (func_1g23.sdc) sets clock_period to 813.8 first.
if {![info exists clock_period]} {
  set clock_period 739.8
}
create_clock -name clk -period $clock_period [get_ports clk]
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

# MODE
# Scan shift is timed in its own mode at 10 ns, so functional timing holds
# scan_en low and every scan flop and clock gate passes its functional path.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# The specification's external delays, in ps from the mean clock arrival.
set cfg_delay 400
set tick_delay 370
set tap_delay 325
set scan_delay 162.8

source [file join [file dirname [info script]] interfaces.sdc]
