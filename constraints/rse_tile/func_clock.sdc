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
# Fixed times, the same at both grades, in ps from the mean clock arrival at
# the tile's registers, one for each group of ports whose share of the top
# differs: the top's worst share on the routed layouts plus a margin, below
# the period less the uncertainty, the tile's need and a margin
# (doc/flow.rst). Scan ports are timed in shift; in func they keep release
# 1.3's budget.
array set port_budget {
  ray_control 400
  ray_phasor 450
  ray_rx_gain 440
  ray_tx_gain 455
  lane_en 210
  rst 250
  tap_word 430
  tap_valid 530
  scan_en 162.8
  scan_in 162.8
  scan_out 162.8
}

# MINIMUM DELAYS
# An input may change up to 25 ps before the mean clock arrival at the
# tile's registers, since the top's earliest change reached up to 19 ps
# before it on the layouts of release 1.4; an output holds until that
# arrival.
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

# The layout reads these constraints through func_layout.sdc, which sets
# port_margin and port_hold_margin: every budget then grows by the first
# and every input's minimum delay falls by the second, so that the tile
# keeps those margins to its budgets and minimum delays.
if {[info exists port_margin]} {
  foreach group [array names port_budget] {
    set port_budget($group) [expr {$port_budget($group) + $port_margin}]
  }
}
if {[info exists port_hold_margin]} {
  foreach group [array names port_min] {
    if {$port_min($group) < 0} {
      set port_min($group) [expr {$port_min($group) - $port_hold_margin}]
    }
  }
}
