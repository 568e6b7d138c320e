source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/reports.tcl
read_stage 4_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# PARASITICS
proc read_parasitics {file} {
  foreach corner {SS FF} {
    read_spef -corner $corner $file
  }
}
read_parasitics $build/4_route.spef

# LIMIT SEARCH AND BUFFERS
# The route stage buffered every net over 90% of a limit on the global
# routes. A pin found here is one whose wire the detailed router made longer
# than global routing planned, as round the spine's mouth, whose detailed
# tracks global routing overrates.
source [file join [file dirname [info script]] limits.tcl]

# ROUNDS
# Cells that a round leaves alone are locked, so that only the new buffers
# move; every net of a new or moved cell loses its wires and is routed again,
# and the others keep theirs. The router may still move neighbouring wires,
# so each round is extracted and searched again, up to four rounds. Hold is
# not repaired here: the new buffers only add delay to their paths, and a
# hold repair with its margin padded about 200 endpoints that met hold, each
# a net to route again.
set block [ord::get_db_block]
set rounds 0
set violations 0
for {set round 1} {$round <= 4} {incr round} {
  set nets [nets_near_limits $reports/4_eco_search_$round.txt]
  puts "eco round $round: [llength $nets] nets near or over a limit"
  if {![llength $nets]} {
    break
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  buffer_nets $nets eco_slew_$round

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: $changed cells new or moved, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/4_eco_congestion_$round.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/4_eco_drc.rpt
  set drc_file [open $reports/4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  puts "eco round $round: router violations $violations"
  check_antennas -report_file $reports/4_eco_antennas.rpt

  # The database is written before extraction, which drops the router's
  # patches.
  write_stage 4_eco
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/4_eco.spef
  read_parasitics $build/4_eco.spef
  set rounds $round
}
if {$round > 4} {
  set nets [nets_near_limits $reports/4_eco_search_last.txt]
  puts "eco: [llength $nets] nets still near or over a limit after four rounds"
}
if {!$rounds} {
  write_stage 4_eco
  file copy -force $build/4_route.spef $build/4_eco.spef
}
puts "eco: $rounds rounds"
puts "router violations: $violations"

# REPORTS
check_clock_cells
clock_reports 4_eco
stage_reports 4_eco
