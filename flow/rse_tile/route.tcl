source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/decap.tcl
read_stage 3_cts
set ::clock_tree_built 1
read_constraints
run_hook power_prices

# ROUTING LAYERS
# Signals route on M2 to M6 and the clock on M4 to M6, below the top's M7.
# A quarter of each layer is held back in global routing for the detailed
# router's detours.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
# The route stops here on any overflow left, before detailed routing.
global_route -congestion_report_file $reports/4_route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports 4_route_global

# REPAIR ON GLOBAL ROUTES
# Hold keeps 12 ps in hand here: extraction read hold at FF up to 6 ps worse
# than the global routes, and 6 ps must remain for the top.
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
stage_reports 4_route_repair

# DECAP CELLS
# Placed after the last legalization and before detailed routing, so that
# the router sees their first metal.
place_decaps 0.5 10.8 $reports/4_route_decap.txt
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/4_route_drc.rpt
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
