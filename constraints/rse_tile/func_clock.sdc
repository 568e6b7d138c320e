# CLOCK
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is timed in its own mode at 10 ns, so functional timing holds
# scan_en low and every scan flop passes its functional data.
set_case_analysis 0 [get_ports scan_en]
