source $::env(FLOW_COMMON)/setup.tcl

# RELEASE 1.2: ROUTE THE CHANGED NETS ALONE
# A scratch session on the DEF of the cut step (ECO_INPUT). The router moves
# neighbouring wires and clock trunks of a routed block when it routes a few
# nets, so every net that the change leaves alone is made a special net
# here, its wires turned into special wires that the router must keep off,
# and only the nets in ECO_CHANGED are routed, between M2 and ECO_TOP_LAYER.
# The routed DEF goes to ECO_ROUTED; the splice step takes the changed nets'
# wiring from it into the cut step's DEF, so that the special nets of this
# session never reach the layout. Changed nets that kept wires are held
# too: a net that only lost pins is left as the cut step left it, and a net
# that gained pins gets a branch net from its driver to its new pins.
read_def $::env(ECO_INPUT)
set block [ord::get_db_block]
set top_layer $::env(ECO_TOP_LAYER)

set changed [dict create]
set file [open $::env(ECO_CHANGED)]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# BRANCHES
# A changed net that has wires and gains pins keeps its wires. Its new pins
# and its driver move to a branch net of their own (eco_branch_NET), which
# is routed, while the net itself is held with its wires; the splice step
# joins the branch's wiring to the net. The branch starts from the driver's
# pin, which the old wires reach too. A changed net without wires (a new
# net, or one that the cut step could not cut) is routed whole, as are the
# nets named in ECO_WHOLE (those whose branch the router could not fit in an
# earlier pass), which lose their wires here.
set whole [dict create]
if {[file exists $::env(ECO_WHOLE)]} {
  set file [open $::env(ECO_WHOLE)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set whole $name 1
    }
  }
  close $file
}
set branches [dict create]
set file [open $::env(ECO_BRANCHES)]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name inst_name pin
  if {[dict exists $whole $name]} {
    continue
  }
  dict lappend branches $name [list $inst_name $pin]
}
close $file
dict for {name value} $whole {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $changed $name]} {
    puts "eco route: FAIL, $name in ECO_WHOLE is not a changed net"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held_changed [dict create]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco route: FAIL, no changed net $name"
    exit 1
  }
  if {[$net getWire] eq "NULL"} {
    dict unset branches $name
  } elseif {![dict exists $branches $name]} {
    dict unset changed $name
    dict set held_changed $name 1
  }
}
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
dict for {name pins} $branches {
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block eco_branch_$name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $branch
      incr drivers
    }
  }
  if {$drivers != 1} {
    puts "eco route: FAIL, net $name has $drivers drivers"
    exit 1
  }
  foreach pin $pins {
    set iterm [[dict get $instances [lindex $pin 0]] findITerm [lindex $pin 1]]
    $iterm disconnect
    $iterm connect $branch
  }
  dict unset changed $name
  dict set changed eco_branch_$name 1
}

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
puts "eco route: $held nets held as special nets with $boxes shapes, [dict size $changed] nets to route, [dict size $branches] of them branches"

# ROUTE
set_routing_layers -signal M2-$top_layer
global_route -congestion_report_file $reports/6_eco_route_congestion_$top_layer.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $reports/6_eco_route_drc_$top_layer.rpt
# Two kinds of the router's findings come from holding a branched net apart
# from its branch and vanish once the splice joins them: a short between a
# net and its own branch (the old wires meet the driver's pin), and the
# minimum area of the net's own M1 shapes, which stand on that pin. Every
# other finding counts; the changed nets among its sources that kept wires
# are routed whole in the next pass (ECO_RETRY).
set drc_file [open $reports/6_eco_route_drc_$top_layer.rpt]
set text [read $drc_file]
close $drc_file
set violations 0
set joined 0
set retry [dict create]
foreach {match type sources layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
  set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
  set bases [lmap net $nets { regsub {^eco_branch_} $net {} }]
  if {$type eq "Short" && [llength $nets] == 2 && [lindex $bases 0] eq [lindex $bases 1] && [dict exists $branches [lindex $bases 0]]} {
    incr joined
    continue
  }
  if {$type eq "Min Area" && $layer eq "M1" && [llength $nets] == 1 && [dict exists $branches [lindex $nets 0]]} {
    incr joined
    continue
  }
  incr violations
  foreach net $nets base $bases {
    if {[dict exists $branches $base] || [dict exists $held_changed $base]} {
      dict set retry $base 1
    }
  }
}
if {[regexp -all -line {^\s*violation type} $text] != $violations + $joined} {
  puts "eco route: FAIL, the router's report could not be read whole"
  exit 1
}
puts "eco route: router violations with M2 to $top_layer: $violations, and $joined between branched nets and their own branches"
set file [open $::env(ECO_RETRY) w]
foreach name [dict keys $retry] {
  puts $file $name
}
close $file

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
