# LOADS
# Every output drives about 75 um of wire to a return register.
set_load 15 [all_outputs]

# PORT BUDGETS
# The mode file sets port_budget, in ps from the mean clock arrival: derived
# in doc/flow.rst from the trunk and return registers of the top and the
# wire between them and the tile's north edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RAY INPUTS
set ray_inputs [get_ports {ray_valid_next ray_valid ray_first ray_last ray_phasor* ray_rx_gain* ray_tx_gain*}]
set_input_delay {*}$outside -max $port_budget $ray_inputs
set_input_delay {*}$outside -min 0 $ray_inputs

# LANE ENABLES AND RESET
set control_inputs [get_ports {lane_en* rst}]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# TAP OUTPUTS
set tap_outputs [get_ports {tap_word* tap_valid}]
set_output_delay {*}$outside -max $port_budget $tap_outputs
set_output_delay {*}$outside -min 0 $tap_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
