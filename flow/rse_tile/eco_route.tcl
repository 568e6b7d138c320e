source $::env(FLOW_COMMON)/setup.tcl

# RELEASE 1.2: ROUTE THE CHANGED NETS ALONE
# A scratch session on the DEF of the edit step. The router moves
# neighbouring wires and clock trunks of a routed block when it routes a few
# nets, so every net that the change leaves alone is made a special net
# here, its wires turned into special wires that the router must keep off,
# and only the nets in ECO_CHANGED are routed, between M2 and ECO_TOP_LAYER.
# The routed DEF goes to ECO_ROUTED; the splice step takes the changed nets'
# wiring from it into the edit's DEF, so that the special nets of this
# session never reach the layout.
read_def $build/6_eco_edit.def
set block [ord::get_db_block]
set top_layer $::env(ECO_TOP_LAYER)

set changed [dict create]
set file [open $::env(ECO_CHANGED)]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# HELD NETS
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        # The via's origin, from its placed box and its own box.
        set own [$via getBBox]
        set x [expr {[$shape xMin] - [$own xMin]}]
        set y [expr {[$shape yMin] - [$own yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special nets with $boxes shapes, [dict size $changed] nets to route"

# ROUTE
set_routing_layers -signal M2-$top_layer
global_route -congestion_report_file $reports/6_eco_route_congestion_$top_layer.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $reports/6_eco_route_drc_$top_layer.rpt
set drc_file [open $reports/6_eco_route_drc_$top_layer.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "eco route: router violations with M2 to $top_layer: $violations"

# Every changed net has wires, and no held net gained any.
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set grown 0
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    incr grown
  }
}
puts "eco route: $unrouted changed nets without wires, $grown held nets with new wires"
write_def $::env(ECO_ROUTED)
if {$violations || $unrouted || $grown} {
  puts "eco route: FAIL with M2 to $top_layer"
  exit 1
}
