# LOADS
# Every output drives about 75 um of wire to a return register.
set_load 15 [all_outputs]

# PORT BUDGETS
# The mode file sets port_budget and port_min, one of each for each group
# of ports, in ps from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RAY INPUTS, BY FIELD
set_input_delay {*}$outside -max $port_budget(ray_control) [get_ports {ray_valid_next ray_valid ray_first ray_last}]
set_input_delay {*}$outside -min $port_min(ray_control) [get_ports {ray_valid_next ray_valid ray_first ray_last}]
set_input_delay {*}$outside -max $port_budget(ray_phasor) [get_ports {ray_phasor*}]
set_input_delay {*}$outside -min $port_min(ray_phasor) [get_ports {ray_phasor*}]
set_input_delay {*}$outside -max $port_budget(ray_rx_gain) [get_ports {ray_rx_gain*}]
set_input_delay {*}$outside -min $port_min(ray_rx_gain) [get_ports {ray_rx_gain*}]
set_input_delay {*}$outside -max $port_budget(ray_tx_gain) [get_ports {ray_tx_gain*}]
set_input_delay {*}$outside -min $port_min(ray_tx_gain) [get_ports {ray_tx_gain*}]

# LANE ENABLES AND RESET
set_input_delay {*}$outside -max $port_budget(lane_en) [get_ports {lane_en*}]
set_input_delay {*}$outside -min $port_min(lane_en) [get_ports {lane_en*}]
set_input_delay {*}$outside -max $port_budget(rst) [get_ports rst]
set_input_delay {*}$outside -min $port_min(rst) [get_ports rst]

# TAP OUTPUTS
set_output_delay {*}$outside -max $port_budget(tap_word) [get_ports {tap_word*}]
set_output_delay {*}$outside -min $port_min(tap_word) [get_ports {tap_word*}]
set_output_delay {*}$outside -max $port_budget(tap_valid) [get_ports tap_valid]
set_output_delay {*}$outside -min $port_min(tap_valid) [get_ports tap_valid]

# SCAN
set_input_delay {*}$outside -max $port_budget(scan_en) [get_ports scan_en]
set_input_delay {*}$outside -min $port_min(scan_en) [get_ports scan_en]
set_input_delay {*}$outside -max $port_budget(scan_in) [get_ports {scan_in*}]
set_input_delay {*}$outside -min $port_min(scan_in) [get_ports {scan_in*}]
set_output_delay {*}$outside -max $port_budget(scan_out) [get_ports {scan_out*}]
set_output_delay {*}$outside -min $port_min(scan_out) [get_ports {scan_out*}]
