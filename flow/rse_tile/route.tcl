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

# HOLD ENDS LEFT AT SCAN INPUTS
# Hold repair leaves an end inside its margin where its buffer would take
# setup slack from another path through the same driver: a scan input
# behind an ungated launch, such as tap_fields to the accumulators' SI
# (4.7 ps short at sign-off in the first layout of this flow,
# runs/20_power_attempt_1.rst). Each such scan input gets a buffer at its
# own pin, which no functional path passes; up to three rounds. Any other
# end left below 6 ps is only reported here, and sign-off judges it.
proc hold_ends_below {margin_ps} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}
set scan_hold_buffers 0
foreach round {1 2 3} {
  set scan_ends {}
  foreach end [hold_ends_below 12] {
    lassign $end pin slack
    if {[string match */SI $pin]} {
      lappend scan_ends $pin
    } elseif {$round == 1 && $slack < 6.0} {
      puts [format "hold end left below 6 ps: %s %.1f ps" $pin $slack]
    }
  }
  if {![llength $scan_ends]} {
    break
  }
  foreach pin $scan_ends {
    incr scan_hold_buffers
    # The net or the register may be a held port driver's (a register
    # whose output also drives its port): they are released for the
    # insertion alone, and the port path keeps its cells.
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
    set iterm [sta::sta_to_db_pin $sta_pin]
    set held {}
    foreach object [list [$iterm getNet] [$iterm getInst]] {
      lappend held [list $object [$object isDoNotTouch]]
      $object setDoNotTouch 0
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $sta_pin \
      -buffer_name scan_hold_$scan_hold_buffers -net_name scan_hold_net_$scan_hold_buffers
    foreach object_held $held {
      lassign $object_held object was_held
      $object setDoNotTouch $was_held
    }
  }
  estimate_parasitics -global_routing
}
puts "scan input hold buffers: $scan_hold_buffers, ends left inside 12 ps: [llength [hold_ends_below 12]]"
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
