source $::env(FLOW_COMMON)/setup.tcl
