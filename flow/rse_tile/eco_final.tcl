source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl

# RELEASE 1.2: THE ECO LAYOUT'S DATABASE, NETLIST AND PARASITICS
# Reads the spliced DEF (the base's cells, fill and held wires, with the
# changed nets routed), checks the placement and the fill, and writes the
# database, netlist and extracted parasitics of stage 6_eco, from which the
# views are written as for the base's final stage.
read_def $build/6_eco.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::clock_tree_built 1

# PIN ORDER
# The DEF lists the supply pins first. The base's database, whose power grid
# came after its signal pins, holds them last, and the abstract lists pins in
# the database's order. The supply pins are made again after the signal
# pins, with the same shapes, so that the abstract is the base's byte for
# byte.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "eco final: FAIL, no supply pin $name"
    exit 1
  }
  set net [$bterm getNet]
  set signal [$bterm getSigType]
  set direction [$bterm getIoType]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $signal
  $bterm setIoType $direction
  foreach pin $pins {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [lindex $pin 1] {
      odb::dbBox_create $bpin [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end]
    }
    $bpin setPlacementStatus [lindex $pin 0]
  }
}
read_constraints

# FILL
# No cell moved, so the base's filler cells still close every gap: the filler
# step must add none.
lassign [count_cells] cells buffers slvt taps fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
lassign [count_cells] cells_after buffers_after slvt_after taps_after fill_after
if {$fill_after != $fill || $cells_after != $cells} {
  puts "eco final: FAIL, the filler step added [expr {$fill_after - $fill}] cells"
  exit 1
}
puts "eco final: $cells cells and $fill filler and decap cells, no gap to fill"
global_connect
check_placement -verbose
check_antennas -report_file $reports/6_eco_antennas.rpt

# DATABASE
write_db $build/6_eco.odb
write_verilog $build/6_eco.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
read_spef $build/6_eco.spef

# REPORTS
set_propagated_clock [all_clocks]
check_clock_cells
clock_reports 6_eco
stage_reports 6_eco
