# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# A fifth of the 10 ns shift clock for every group but scan_en, which
# reaches the tiles through the top's tree after the top's own 2.0 ns input
# budget: 2.0 ns plus the measured tree, up to 1.6 ns on the layouts of
# release 1.4, and a margin (doc/flow.rst).
array set port_budget {
  ray_control 2000
  ray_phasor 2000
  ray_rx_gain 2000
  ray_tx_gain 2000
  lane_en 2000
  rst 2000
  tap_word 2000
  tap_valid 2000
  scan_en 3700
  scan_in 2000
  scan_out 2000
}

# MINIMUM DELAYS
# As in func.
array set port_min {
  ray_control -25
  ray_phasor -25
  ray_rx_gain -25
  ray_tx_gain -25
  lane_en -25
  rst -25
  tap_word 0
  tap_valid 0
  scan_en -25
  scan_in -25
  scan_out 0
}

source [file join [file dirname [info script]] interfaces.sdc]

# DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
