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
set ::eco_extra_nets {}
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
  foreach net $::eco_extra_nets {
    dict set touched [$net getName] $net
    incr changed
  }
  set ::eco_extra_nets {}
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

# CHAIN ENDS
# No scan chain may end on a synchronizer's first stage, whose output would
# then also drive a scan_out pin: the reset crossing's first stage must feed
# its second stage alone. The stitch after the first placement orders each
# chain by location only, and on the first layout of release 1.4 chain 4
# ended on u_reset_tree.u_sync.first_stage, which sign-off's crossing check
# failed. Such a flop trades places with the flop before it in its chain:
# three scan pins are connected anew, and their nets routed again.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc chain_end_swaps {{apply 1}} {
  global block
  set swaps 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set buffer [[driver_iterm [$bterm getNet]] getInst]
    set buffer_input [$buffer findITerm A]
    set end_net [$buffer_input getNet]
    set last [[driver_iterm $end_net] getInst]
    while {![string match SDF* [[$last getMaster] getName]]} {
      set last [[driver_iterm [[$last findITerm A] getNet]] getInst]
    }
    if {![string match {*u_sync.first_stage*} [$last getName]]} {
      continue
    }
    if {!$apply} {
      incr swaps
      continue
    }
    set last_input [$last findITerm SI]
    set hop_net [$last_input getNet]
    set previous [[driver_iterm $hop_net] getInst]
    while {![string match SDF* [[$previous getMaster] getName]]} {
      set previous [[driver_iterm [[$previous findITerm A] getNet]] getInst]
    }
    set previous_input [$previous findITerm SI]
    set chain_net [$previous_input getNet]
    $previous_input disconnect
    $last_input disconnect
    $buffer_input disconnect
    $last_input connect $chain_net
    $previous_input connect $end_net
    $buffer_input connect $hop_net
    lappend ::eco_extra_nets $chain_net $end_net $hop_net
    puts "eco chain end [$bterm getName]: [$last getName] moved before [$previous getName]"
    incr swaps
  }
  return $swaps
}

set ::eco_swaps [chain_end_swaps 0]
puts "eco chain ends: $::eco_swaps chains end on a synchronizer's first stage"
if {$::eco_swaps} {
  eco_round chain_ends {chain_end_swaps}
  incr rounds
  if {[chain_end_swaps 0]} {
    error "eco: a chain still ends on a synchronizer's first stage"
  }
}

# SPREAD LOADS
# A net with up to eight loads gets its buffer beside its driver
# (limits.tcl). Where the loads lie far apart that only moves the long wire:
# on the first layout of release 1.4 a node of the scan enable tree drove
# four buffers up to 140 um apart over 333 um of wire, and four rounds left
# 0.47 ns of slew at SS. Each load of such a net that lies over 60 um from
# the driver gets a buffer of its own halfway to it.
proc spread_loads {net} {
  set driver {}
  set far {}
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      incr loads
      lappend far [list $x $y $iterm]
    }
  }
  if {$driver eq "" || $loads > 8 || [llength [$net getBTerms]]} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $driver dx dy
  set spread {}
  foreach load $far {
    lassign $load x y
    if {abs($x - $dx) + abs($y - $dy) > 60 * $dbu} {
      lappend spread $load
    }
  }
  return [list $driver $spread]
}

proc buffer_limit_nets {nets prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rest {}
  set index 0
  foreach net $nets {
    lassign [spread_loads $net] driver spread
    if {![llength $spread]} {
      lappend rest $net
      continue
    }
    lassign $driver dx dy
    foreach load $spread {
      lassign $load x y iterm
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]] \
        -buffer_name ${prefix}_spread_$index -net_name ${prefix}_spread_$index
      incr index
    }
  }
  if {[llength $rest]} {
    buffer_nets $rest $prefix
  }
}

# LIMIT ROUNDS
# The search here takes every pin over 80% of a limit, where the route stage
# takes 90%: on the first layout of release 1.4 sign-off's extraction read a
# return select input 12% slower than the flow's (0.3235 ns of slew against
# the 0.32 ns limit), which a search at 90% had passed. Hold is not
# repaired here: the new buffers only add delay to their paths, and a hold
# repair with its margin padded about 200 endpoints that met hold, each a
# net to route again. Up to four rounds.
set ::eco_limit_fraction 0.8
for {set round 1} {$round <= 4} {incr round} {
  set nets [nets_near_limits $reports/4_eco_search_$round.txt $::eco_limit_fraction]
  puts "eco round $round: [llength $nets] nets near or over a limit"
  if {![llength $nets]} {
    break
  }
  eco_round limits_$round [list buffer_limit_nets $nets eco_slew_$round]
  incr rounds
}
if {$round > 4} {
  set nets [nets_near_limits $reports/4_eco_search_last.txt $::eco_limit_fraction]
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
  set nets [nets_near_limits $reports/4_eco_search_timing_$round.txt $::eco_limit_fraction]
  if {[llength $nets]} {
    puts "eco timing round $round: [llength $nets] nets near or over a limit"
    eco_round timing_limits_$round [list buffer_limit_nets $nets eco_timing_slew_$round]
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
