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

# PORT BUDGETS
# Fixed times in func, the same at both grades, in ps from the mean clock
# arrival at the tile's registers, one for each group of ports whose share
# of the top differs (doc/flow.rst gives the measured shares).
array set port_budget {
  ray_control 162.8
  ray_phasor 162.8
  ray_rx_gain 162.8
  ray_tx_gain 162.8
  lane_en 162.8
  rst 162.8
  tap_word 162.8
  tap_valid 162.8
  scan_en 162.8
  scan_in 162.8
  scan_out 162.8
}

# MODE
# Scan shift is timed in its own mode at 10 ns, so functional timing holds
# scan_en low and every scan flop passes its functional data.
set_case_analysis 0 [get_ports scan_en]
