source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/reports.tcl
read_stage 3_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# ROUTING LAYERS
# Signals route on M2 to M7 and the clock on M4 to M7; M8 and M9 carry the
# supply. The tiles block M1 to M6, so across the west arm only the spine
# and the strip north of the west row have horizontal tracks.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# The route stops here on any overflow left, before detailed routing.
global_route -congestion_report_file $reports/4_route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports 4_route_global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
stage_reports 4_route_repair

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/4_route_drc.rpt
set drc_file [open $reports/4_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "router violations: $violations"
check_antennas -report_file $reports/4_route_antennas.rpt
write_stage 4_route

# REPORTS
# The database is written before extraction, which drops the router's
# patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/4_route.spef
read_spef $build/4_route.spef
check_clock_cells
clock_reports 4_route
stage_reports 4_route
run_hook route_reports
