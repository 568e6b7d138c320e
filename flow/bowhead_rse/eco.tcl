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

# SEARCH
# Pins near or over their slew or capacitance limit on the extracted wires.
# Global routing misjudged a few long nets, such as tile scan outputs that run
# back to the hub round the spine's crowded west end, and the route stage left
# them over the slew limit. The search aims at 90% of the 320 ps slew limit,
# since sign-off read slews up to 5% above the flow's here. The scan enable
# tree carries no slew in func, where scan_en is held, but sign-off judges its
# nets all the same, so the search lifts the hold.
proc find_iterm {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set pin [string range $name [expr {$split + 1}] end]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $pin]
    }
  }
  error "eco: no pin $name"
}

proc nets_near_limits {report} {
  set_max_transition 288 [current_design]
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators > $report
  set_case_analysis 0 [get_ports scan_en]
  set file [open $report]
  set nets [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      set net [[find_iterm $name] getNet]
      dict set nets [$net getName] $net
    }
  }
  close $file
  return [dict values $nets]
}

# BUFFERS
# Each net found gets a BUFx4, halfway to its load where it has one and
# beside its driver where it has several: placed halfway to the middle of
# several loads, the buffers left more pins over the limit in sign-off, a
# clock gate's scan enable among them. The repair commands would also
# rebuffer a thousand nets that break no limit.
proc buffer_nets {nets round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach net $nets {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $x $y]
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      error "eco: net [$net getName] has no driving pin or no load"
    }
    lassign $driver x y
    if {[llength $loads] == 1} {
      set x [expr {($x + [lindex $loads 0 0]) / 2.0}]
      set y [expr {($y + [lindex $loads 0 1]) / 2.0}]
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_slew_${round}_$index -net_name eco_slew_${round}_$index
    incr index
  }
}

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
  buffer_nets $nets $round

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
