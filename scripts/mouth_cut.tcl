# SETTINGS
# On the clock tree stage of the top, routes globally as the route stage
# does first and writes what crosses the spine's mouth and how full each bin
# of the die is (mouth_nets.txt, bins.csv, macros.csv), then how crowded
# the mouth is for detailed routing, with every net and with the nets that
# pass the mouth alone (mouth_crowding.txt). On a routed stage,
# writes the nets that detailed routing took far longer than their pins'
# box (detours.txt). STAGE names the database, OUT the folder.
source [file join [file dirname [info script]] .. flow bowhead_rse setup.tcl]
read_stage $::env(STAGE)
set out $::env(OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# DETOURS
# A net is a detour when its routed wire is over one and a half times its
# half perimeter and 10 um longer.
if {$::env(STAGE) ne "3_cts"} {
  set rows {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set half [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    if {$length > 1.5 * $half + 10.0} {
      lappend rows [list $net $length $half]
    }
  }
  if {!$routed} {
    error "$::env(STAGE) has no routed net"
  }
  set report [open $out/detours.txt w]
  puts $report "stage $::env(STAGE): [llength $rows] of $routed routed nets over 1.5 times their half perimeter and 10 um longer"
  foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row net length half
    puts $report [format "%8.1f um wire, %7.1f um half perimeter  %s" $length $half [$net getName]]
  }
  close $report
  puts "mouth: [llength $rows] detours in $routed nets; table in $out"
  exit
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route

# THE CUT
# The mouth is the spine's west end: the upright line at the west edge of
# u_tile_0, from its top to the bottom of u_tile_6.
set south [[$block findInst u_tile_0] getBBox]
set north [[$block findInst u_tile_6] getBBox]
set cut_x [$south xMin]
set cut_low [$south yMax]
set cut_high [$north yMin]
if {$cut_high <= $cut_low} {
  error "no spine between u_tile_0 and u_tile_6"
}

# The mouth's box reaches one spine height either side of the cut and 2.16
# um into the south row, where the gcells hold the tile's pins.
set spine [expr {$cut_high - $cut_low}]
set mouth [list [expr {$cut_x - $spine}] [expr {$cut_low - round(2.16 * $dbu)}] [expr {$cut_x + $spine}] $cut_high]

proc in_mouth {box} {
  global mouth
  lassign $mouth x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc plain {name} {
  string map {\\ {}} $name
}

# Driver of a net, upstream of buffers and inverters
proc source_of {net} {
  for {set hop 0} {$hop < 40} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return undriven
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
      return "[plain [$inst getName]]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "repeater loop at [$net getName]"
}

# Loads of a net, downstream of buffers and inverters
proc loads_of {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && $depth < 40} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_of [$output getNet] [expr {$depth + 1}]]
      }
    } else {
      lappend loads "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads "port [$bterm getName]"
    }
  }
  return $loads
}

# Kind of a net by its driver and loads
proc kind_of {net} {
  set source [source_of $net]
  set loads [loads_of $net]
  if {[$net getSigType] eq "CLOCK" || [regexp {/GCLK$|port clk$} $source]} {
    return clock
  }
  if {[regexp {scan_en} $source]} {
    return "scan enable"
  }
  set scan [llength $loads]
  foreach load $loads {
    if {![regexp {/SI$|/scan_in\[\d+\]$|^port scan_out} $load]} {
      set scan 0
    }
  }
  if {$scan} {
    return "scan hop"
  }
  if {[regexp {^u_tile_\d/tap_(word|valid)} $source] || [regexp {^u_return_chain\.} $source]} {
    return "return chain"
  }
  set tiles [lsort -unique [regexp -all -inline {u_tile_\d(?=/(ray_|lane_en))} [join $loads]]]
  if {[regexp {^u_ray_path\.u_trunk\.} $source] || [llength $tiles]} {
    if {[llength $tiles]} {
      return "trunk to [join $tiles {, }]"
    }
    return "trunk, between its stages"
  }
  if {[regexp {^(u_[a-z_]+)} $source -> unit]} {
    return "control and status, $unit"
  }
  if {[regexp {^tile_clock} $source]} {
    return "control and status, tile clock gates"
  }
  return "other logic"
}

# CROSSING NETS
# A net crosses when one of its guides on a horizontal layer spans the cut.
array set kinds {}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set crosses 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL" && [$box xMin] < $cut_x && [$box xMax] > $cut_x
        && [$box yMax] > $cut_low && [$box yMin] < $cut_high} {
      set crosses 1
      break
    }
  }
  if {$crosses} {
    incr crossing
    incr kinds([kind_of $net])
  }
}
set report [open $out/mouth_nets.txt w]
puts $report [format "cut x = %.3f um, y %.3f to %.3f um, stage %s" [expr {$cut_x / double($dbu)}] \
  [expr {$cut_low / double($dbu)}] [expr {$cut_high / double($dbu)}] $::env(STAGE)]
puts $report "nets crossing: $crossing"
foreach kind [lsort [array names kinds]] {
  puts $report [format "%6d  %s" $kinds($kind) $kind]
}
close $report

# BINS
# Each bin of 2.16 um counts the nets with a guide in it, by direction, and
# the tracks of the routing layers that no macro blocks there.
set bin [expr {round(2.16 * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set rows [expr {([$die yMax] + $bin - 1) / $bin}]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}

# layers that a macro's obstructions cover
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set names {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL"} {
      lappend names [$layer getName]
    }
  }
  lappend blocked [list [$inst getBBox] [lsort -unique $names]]
}

proc bin_layers_free {x y} {
  global blocked layers
  set free {}
  foreach layer $layers {
    set open 1
    foreach item $blocked {
      lassign $item box names
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]
          && [lsearch -exact $names [$layer getName]] >= 0} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $layer
    }
  }
  return $free
}

array set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  array unset seen
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set direction [[$guide getLayer] getDirection]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= ([$box yMax] - 1) / $bin} {incr j} {
        set key $i,$j,$direction
        if {![info exists seen($key)]} {
          set seen($key) 1
          incr demand($key)
        }
      }
    }
  }
}

set outlines [open $out/macros.csv w]
puts $outlines "name,x0_um,y0_um,x1_um,y1_um"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outlines [format "%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $outlines

set table [open $out/bins.csv w]
puts $table "x_um,y_um,bin_um,horizontal_nets,horizontal_tracks,vertical_nets,vertical_tracks"
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$i * $bin + $bin / 2}]
    set y [expr {$j * $bin + $bin / 2}]
    set tracks(HORIZONTAL) 0.0
    set tracks(VERTICAL) 0.0
    foreach layer [bin_layers_free $x $y] {
      set tracks([$layer getDirection]) [expr {$tracks([$layer getDirection]) + double($bin) / [$layer getPitch]}]
    }
    set horizontal 0
    set vertical 0
    if {[info exists demand($i,$j,HORIZONTAL)]} {
      set horizontal $demand($i,$j,HORIZONTAL)
    }
    if {[info exists demand($i,$j,VERTICAL)]} {
      set vertical $demand($i,$j,VERTICAL)
    }
    puts $table [format "%.3f,%.3f,%.3f,%d,%.1f,%d,%.1f" [expr {$i * $bin / double($dbu)}] [expr {$j * $bin / double($dbu)}] \
      [expr {$bin / double($dbu)}] $horizontal $tracks(HORIZONTAL) $vertical $tracks(VERTICAL)]
  }
}
close $table
# CROWDING
# The router's check lists the places where it expects detailed routing
# to leave violations; those whose centre lies in the mouth's box are
# summed. The check runs on every net, then on the nets with a guide in the
# mouth's box alone, so that the mouth's own demand decides.
proc mouth_places {report} {
  global mouth dbu
  lassign $mouth x0 y0 x1 y1
  set places 0
  set violations 0
  set file [open $report]
  set text [read $file]
  close $file
  foreach {- count box_x0 box_y0 box_x1 box_y1} [regexp -all -inline \
      {(\d+) violations, \d+ nets\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set x [expr {($box_x0 + $box_x1) / 2.0 * $dbu}]
    set y [expr {($box_y0 + $box_y1) / 2.0 * $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr places
      incr violations $count
    }
  }
  if {[regexp -all {violation type} $text] != [regexp -all {bbox = } $text]} {
    error "$report: a place without its box"
  }
  return [list $places $violations]
}

set summary [open $out/mouth_crowding.txt w]
puts $summary [format "mouth box x %.3f to %.3f um, y %.3f to %.3f um" {*}[lmap value [list [lindex $mouth 0] [lindex $mouth 2] \
  [lindex $mouth 1] [lindex $mouth 3]] {expr {$value / double($dbu)}}]]
set ::env(ROUTABILITY_REPORT) $out/crowding_all.rpt
run_hook routability
if {![file exists $out/crowding_all.rpt]} {
  error "the routability check wrote no report"
}
lassign [mouth_places $out/crowding_all.rpt] places violations
puts $summary "every net: $places crowded places in the mouth, $violations expected violations"

set kept 0
set dropped {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touches 0
  foreach guide [$net getGuides] {
    if {[in_mouth [$guide getBox]]} {
      set touches 1
      break
    }
  }
  if {$touches} {
    incr kept
  } else {
    lappend dropped $net
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $dropped {
  odb::dbNet_destroy $net
}
set ::env(ROUTABILITY_REPORT) $out/crowding_alone.rpt
run_hook routability
if {![file exists $out/crowding_alone.rpt]} {
  error "the routability check wrote no report"
}
lassign [mouth_places $out/crowding_alone.rpt] places violations
puts $summary "the $kept nets through the mouth alone: $places crowded places in the mouth, $violations expected violations"
close $summary
puts "mouth: $crossing nets cross the cut; tables in $out"
