source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/reports.tcl
read_stage 4_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# PARASITICS
# The routed stage's extraction, read for each corner.
foreach corner {SS FF} {
  read_spef -corner $corner $build/4_route.spef
}

# REPAIR
# Pins over their slew or capacitance limit on the extracted wires. Global
# routing misjudged a few long nets, such as tile scan outputs that run back
# to the hub, and the route stage left them over the slew limit. Each such
# net gets a BUFx4 beside its driver; the repair commands would also rebuffer
# a thousand nets that break no limit.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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

report_check_types -max_slew -max_capacitance -violators > $reports/4_eco_violators.txt
set file [open $reports/4_eco_violators.txt]
set nets [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    set net [[find_iterm $name] getNet]
    dict set nets [$net getName] $net
  }
}
close $file

global_route -start_incremental
set index 0
foreach net [dict values $nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: net [$net getName] has no driving pin"
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    lassign [[$driver getInst] getLocation] x y
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_slew_$index -net_name eco_slew_$index
  incr index
}
puts "eco: $index nets buffered for slew or capacitance"
repair_timing -hold -hold_margin 5

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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

# REROUTE
# Every net of a new, resized or moved cell loses its wires and is routed
# again; the other nets keep theirs.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/4_eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/4_eco_drc.rpt
set drc_file [open $reports/4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "router violations: $violations"
check_antennas -report_file $reports/4_eco_antennas.rpt
write_stage 4_eco

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/4_eco.spef
read_spef $build/4_eco.spef
check_clock_cells
clock_reports 4_eco
stage_reports 4_eco
