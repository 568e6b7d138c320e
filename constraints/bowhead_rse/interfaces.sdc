# DRIVERS AND LOADS
# Every input, the clock too, comes through a buffer at the edge, and every
# output drives the short wire to the neighbouring block's input. The
# hand-off timing views leave the drivers out (views.sdc), since a timing
# model counts the driving cell into every arc and the chip times its own.
if {![info exists without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The mode file sets the delays. A flat session of the top with its tiles'
# netlists names the reference register itself (port_reference_pin), since
# the mean arrival there would take in the tiles' registers too.
source /opt/signoff/sdc.tcl
if {[info exists port_reference_pin]} {
  set outside [list -clock clk -reference_pin $port_reference_pin]
} else {
  set outside [at_mean_arrival clk]
}

# CONFIGURATION
set cfg_inputs [get_ports {cfg_tvalid cfg_tdata* cfg_tlast}]
set cfg_outputs [get_ports {cfg_tready cfg_status*}]
set_input_delay {*}$outside -max $cfg_delay $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $cfg_delay $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# TICK
set_input_delay {*}$outside -max $tick_delay [get_ports tick]
set_input_delay {*}$outside -min 0 [get_ports tick]

# TAP READ PORT
set tap_inputs [get_ports {tap_rd_en tap_rd_addr*}]
set tap_outputs [get_ports {tap_rd_data* tap_rd_valid tap_swap tap_bank tap_clusters*}]
set_input_delay {*}$outside -max $tap_delay $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max $tap_delay $tap_outputs
set_output_delay {*}$outside -min 0 $tap_outputs

# RESET
# rst_n is asynchronous and only feeds the two-register synchronizer beside
# its pin. Its setup is bounded to keep that wire short; there is no hold
# relation to the clock, so its hold check is cut.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN CHAINS
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
