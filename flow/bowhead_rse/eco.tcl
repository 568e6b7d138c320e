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
# A round edits the routed database and routes what the edit touched. Cells
# that the edit leaves alone are locked, so that only new and resized cells
# move; every net of a new, moved or resized cell, and every net that a
# removed cell had, loses its wires and is routed again, and the others keep
# theirs. The router may still move neighbouring wires, so each round is
# extracted and timed again. $edit is a script run between the snapshot and
# the legalization; the round returns the number of cells it changed.
set block [ord::get_db_block]
set rounds 0
set violations 0
proc eco_round {round_name edit} {
  global block build platform reports violations
  set places [dict create]
  set pins [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set pins [$inst getName] $nets
  }

  global_route -start_incremental
  uplevel #0 $edit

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
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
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
  set removed 0
  dict for {inst_name nets} $pins {
    if {[dict exists $present $inst_name]} {
      continue
    }
    incr removed
    incr changed
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $round_name: $changed cells new, moved, resized or removed ($removed removed), [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/4_eco_congestion_$round_name.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/4_eco_drc.rpt
  set drc_file [open $reports/4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  puts "eco $round_name: router violations $violations"
  check_antennas -report_file $reports/4_eco_antennas.rpt

  # The database is written before extraction, which drops the router's
  # patches.
  write_stage 4_eco
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/4_eco.spef
  read_parasitics $build/4_eco.spef
  return $changed
}

# LIMIT ROUNDS
# Hold is not repaired here: the new buffers only add delay to their paths,
# and a hold repair with its margin padded about 200 endpoints that met
# hold, each a net to route again. Up to four rounds.
for {set round 1} {$round <= 4} {incr round} {
  set nets [nets_near_limits $reports/4_eco_search_$round.txt]
  puts "eco round $round: [llength $nets] nets near or over a limit"
  if {![llength $nets]} {
    break
  }
  eco_round limits_$round [list buffer_nets $nets eco_slew_$round]
  incr rounds
}
if {$round > 4} {
  set nets [nets_near_limits $reports/4_eco_search_last.txt]
  puts "eco: [llength $nets] nets still near or over a limit after four rounds"
}

# TIMING ROUNDS
# Setup is repaired at SS and hold at FF on the extracted routes, where the
# route stage repaired on global routes: at 739.8 ps the detailed routes of
# the first layouts lost 33 ps against the global ones, and the last misses
# were input paths through hold buffers that the global routes' clock had
# called for. The repair moves no placed cell and aims at 6 ps of setup and
# 2 ps of hold, so that it touches few nets (a first trial aimed at 2 ps and
# ended at +1.7 ps after routing); each round's limits are searched again
# after it. Up to three rounds, while an end misses.
proc worst_ps {kind} {
  expr {1e12 * [sta::worst_slack_cmd $kind]}
}
for {set round 1} {$round <= 3} {incr round} {
  set setup [worst_ps max]
  set hold [worst_ps min]
  puts [format "eco timing round %d: worst setup %.1f ps, worst hold %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
  set edit {
    repair_timing -setup -setup_margin 6 -skip_cell_moves
    repair_timing -hold -hold_margin 2 -skip_cell_moves
  }
  if {![eco_round timing_$round $edit]} {
    puts "eco timing round $round: the repair changed no cell"
    break
  }
  incr rounds
  set nets [nets_near_limits $reports/4_eco_search_timing_$round.txt]
  if {[llength $nets]} {
    puts "eco timing round $round: [llength $nets] nets near or over a limit"
    eco_round timing_limits_$round [list buffer_nets $nets eco_timing_slew_$round]
    incr rounds
  }
}
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" [worst_ps max] [worst_ps min]]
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
