# CLOCK
create_clock -name clk -period 739.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# A fixed time in func, not a share of the period: the top's side of each
# port path (trunk clock-to-output, wire and skew in; wire, return select,
# setup and skew out) takes about 160 ps at any period (doc/flow.rst).
set port_budget 162.8

# MODE
# Scan shift is timed in its own mode at 10 ns, so functional timing holds
# scan_en low and every scan flop passes its functional data.
set_case_analysis 0 [get_ports scan_en]
