source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/reports.tcl
read_stage 4_vt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
# Every gap in the rows gets a filler cell of its neighbours' threshold
# implant. The decap cells stand since the route stage (flow/common/decap.tcl):
# placed after routing, their first metal broke spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# POWER GRID
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/5_final_grid_$net.rpt
}

# DATABASE
# Written before extraction, which drops the router's patches.
write_stage 5_final
write_verilog $build/5_final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_final.spef
read_spef $build/5_final.spef

# REPORTS
check_clock_cells
clock_reports 5_final
stage_reports 5_final
