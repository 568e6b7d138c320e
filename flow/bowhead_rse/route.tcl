source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/decap.tcl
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

# LIMITS ON GLOBAL ROUTES
# Placement repaired slew and load on Steiner estimates. In the layout of
# 9ab2fd3 the global routes then read up to 486 ps on a few scan and trunk
# nets and 294 ps on the scan enable leaves of the tap writer, and after
# detailed routing the ECO stage buffered some 30 nets, most of them scan
# hops that the router took round the spine's mouth (one of 59 um between
# its pins ran 282 um, by the strip south of the tiles). Here every net with
# a pin over 90% of a limit on the global routes gets buffers as the ECO
# stage gives them (limits.tcl), for up to three rounds, each legalized and
# routed again globally. The repair command would rebuffer some 5,000 nets
# instead, for the edges of wires over the tiles.
source [file join [file dirname [info script]] limits.tcl]
for {set round 1} {$round <= 3} {incr round} {
  set nets [nets_near_limits $reports/4_route_search_$round.txt]
  puts "route round $round: [llength $nets] nets near or over a limit"
  if {![llength $nets]} {
    break
  }
  global_route -start_incremental
  puts "route round $round: [buffer_nets $nets route_slew_$round] buffers"
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/4_route_congestion_limits.rpt
  estimate_parasitics -global_routing
}
if {$round > 3} {
  set nets [nets_near_limits $reports/4_route_search_last.txt]
  puts "route: [llength $nets] nets still near or over a limit after three rounds"
}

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

# DECAP CELLS
# Placed after the last legalization and before detailed routing, so that
# the router sees their first metal.
place_decaps 0.5 10.8 $reports/4_route_decap.txt
global_connect
check_placement -verbose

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
