source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(VIEW_STAGE)
read_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NOTCH
# The notch is the placement blockage in the north-east corner of the die.
# Its routing obstructions are the floorplan's and are left out of the
# abstract, which leaves the notch to the chip.
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  error "no notch blockage"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x0 && [$box yMin] >= $notch_y0} {
    odb::dbObstruction_destroy $obstruction
  }
}

proc microns {values} {
  global dbu
  return [lmap value $values {format %.3f [expr {double($value) / $dbu}]}]
}

# The rectangles of a LEF file's obstructions, as {layer {x0 y0 x1 y1}} in
# database units.
proc obstructions {file} {
  global dbu
  set channel [open $file]
  set found {}
  set inside 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend found [list $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    }
  }
  close $channel
  return $found
}

# NOTCH EDGE
# The tap port's pins end on the notch edge, inside the die's box, where the
# chip's router reaches them through the pin's layer and the one above. So
# within a micron of the notch, the abstract gives the block's shapes as
# they are, from an abstract of the exact shapes, instead of blocking the
# layer. This also takes in the top's wires that reach a few tens of
# nanometres into the notch, in the 0.1 um strip that the floorplan's routing
# obstruction leaves along the edge.
set edge_detail [expr {round(1.0 * $dbu)}]
set detail_x0 [expr {$notch_x0 - $edge_detail}]
set detail_y0 [expr {$notch_y0 - $edge_detail}]
set detail_x1 [$die xMax]
set detail_y1 [$die yMax]
set shapes {}
write_abstract_lef -bloat_factor 0 $::env(VIEW_LEF).shapes
foreach item [obstructions $::env(VIEW_LEF).shapes] {
  lassign $item layer rectangle
  lassign $rectangle x0 y0 x1 y1
  if {$x1 > $detail_x0 && $x0 < $detail_x1 && $y1 > $detail_y0 && $y0 < $detail_y1} {
    dict lappend shapes $layer [list [expr {max($x0, $detail_x0)}] [expr {max($y0, $detail_y0)}] \
      [expr {min($x1, $detail_x1)}] [expr {min($y1, $detail_y1)}]]
  }
}
file delete $::env(VIEW_LEF).shapes

# The exact shapes include the top's own wire on each pin. Where such a
# shape covered a pin on the same layer, the chip's router found no access
# point on the pin (tap_bank, whose M7 wire runs along the whole pin); where
# only the part over the pin was cut out, the rest, 47 nm below the pin's
# end, broke the end-of-line keep-out of the chip's wire into the pin. So a
# shape that overlaps a pin on its layer is left out: it is metal of the
# pin's own net, and lies within the L's strip along the notch.
set pin_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $shapes $layer]} {
        continue
      }
      set kept {}
      foreach shape [dict get $shapes $layer] {
        lassign $shape x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          incr pin_shapes
        } else {
          lappend kept $shape
        }
      }
      dict set shapes $layer $kept
    }
  }
}

# ABSTRACT
# Every layer that the top uses is blocked over the L, the die less the
# notch and the strip along its edges, and gets its shapes in that strip.
# The pins on the die's edge lie under the blockage, as in the tile's
# abstract, which the router reaches from outside.
set outline [list [list [$die xMin] [$die yMin] [$die xMax] $detail_y0] \
  [list [$die xMin] $detail_y0 $detail_x0 [$die yMax]]]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
set die_box [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]

set channel [open $::env(VIEW_LEF)]
set lines [split [read $channel] \n]
close $channel
set written {}
set blocked {}
set inside 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+\s+\S+\s+\S+\s+\S+)\s*;} $line -> indent box]} {
    if {[lmap value $box {format %.3f $value}] ne $die_box} {
      error "$layer is blocked over [join $box], not over the die"
    }
    set rectangles $outline
    if {[dict exists $shapes $layer]} {
      lappend rectangles {*}[dict get $shapes $layer]
    }
    foreach rectangle $rectangles {
      lappend written "${indent}RECT [join [microns $rectangle]] ;"
    }
    lappend blocked $layer
    continue
  }
  lappend written $line
}
foreach layer [dict keys $shapes] {
  if {$layer ni $blocked} {
    error "the abstract leaves $layer open, which has pins or shapes along the notch"
  }
}
set channel [open $::env(VIEW_LEF) w]
puts -nonewline $channel [join $written \n]
close $channel
puts [format "abstract: %s blocked over the L less the notch (%s um), %d shapes along the notch, %d on pins left out" \
  [join $blocked] [join [microns $notch]] [llength [concat {*}[dict values $shapes]]] $pin_shapes]
