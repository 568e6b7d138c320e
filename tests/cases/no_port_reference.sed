s/info exists port_reference_pin/info exists unset_port_reference_pin/
