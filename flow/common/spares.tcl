# KINDS
# Each kind of spare gate and its cell, in the order a group lists them.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nand4 NAND4xp75_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  nor4 NOR4xp75_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
}
set spare_tie_cell TIELOx1_ASAP7_75t_L

# A cover group holds every kind at least once.
set spare_cover_mix {nand2 2 nand4 1 nor2 2 nor4 1 inv 2 aoi21 1 oai21 1 aoi22 1 oai22 1 xor2 1 buf 1}

# A group's cells are packed into rows of about this width (um).
set spare_line_width 4.0

# A change group holds twice the gates of the change's trial mapping, given
# as kind and count, and one gate of every other kind.
proc spare_change_mix {trial} {
  global spare_kinds
  set mix {}
  foreach {kind cell} $spare_kinds {
    if {[dict exists $trial $kind] && [dict get $trial $kind] > 0} {
      dict set mix $kind [expr {2 * [dict get $trial $kind]}]
    } else {
      dict set mix $kind 1
    }
  }
  return $mix
}

# NAMES AND QUERIES
proc spare_plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc spare_sequential {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

# The group number and kind of a spare cell's name, or nothing.
proc spare_name_parts {name} {
  global spare_kinds
  if {[regexp {^spare_g(\d\d)_([a-z0-9]+)_\d+$} $name -> group kind] && [dict exists $spare_kinds $kind]} {
    return [list [scan $group %d] $kind]
  }
  return {}
}

# Instances whose names match one of the glob patterns.
proc spare_instances {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [spare_plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "spares: no instance matches $patterns"
  }
  return $found
}

# Registers of bits low to high of a bus.
proc spare_bus_bits {bus low high} {
  set found {}
  set prefix "$bus\["
  foreach inst [[ord::get_db_block] getInsts] {
    set name [spare_plain_name $inst]
    if {[string equal -length [string length $prefix] $prefix $name]
        && [regexp {^(\d+)\]} [string range $name [string length $prefix] end] -> bit]
        && $bit >= $low && $bit <= $high} {
      lappend found $inst
    }
  }
  if {[llength $found] != $high - $low + 1} {
    error "spares: [llength $found] registers of $bus\[$high:$low\]"
  }
  return $found
}

# Logic cells in the fan-in of the nets, back to registers, blocks and ports.
proc spare_fanin {nets} {
  set seen [dict create]
  set cells {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst] || [spare_sequential [$inst getMaster]]} {
        continue
      }
      dict set seen $inst 1
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cells
}

proc spare_pin_nets {insts pin} {
  set nets {}
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Mean of the instances' centres, in database units.
proc spare_centre {insts} {
  if {![llength $insts]} {
    error "spares: no cells to take a centre of"
  }
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

# CHANGE SITES
# Where a later change would touch the logic, as name, x and y in database
# units, found on the placed design. The tile's change is the saturation of
# its tap fields, which may go into each lane's rounding (the logic between
# the accumulators and the tap word register) or after the tap word
# register, so both get groups. The top's change is one bit of the
# configuration registers or status; its groups stand by the registers, the
# status bits and their port path, the register decode of the configuration
# parser and the tap writer.
proc spare_change_sites {} {
  set block [ord::get_db_block]
  set sites {}
  switch [$block getName] {
    rse_tile {
      for {set lane 0} {$lane < 4} {incr lane} {
        set fields [spare_bus_bits tap_fields [expr {32 * $lane}] [expr {32 * $lane + 31}]]
        lappend sites [list rounding_$lane {*}[spare_centre [spare_fanin [spare_pin_nets $fields D]]]]
      }
      for {set field 0} {$field < 8} {incr field} {
        lappend sites [list tap_field_$field {*}[spare_centre [spare_bus_bits tap_fields [expr {16 * $field}] [expr {16 * $field + 15}]]]]
      }
    }
    bowhead_rse {
      lappend sites [list cfg_registers {*}[spare_centre [spare_instances {
        u_cfg_registers.enable* u_cfg_registers.ray_count* u_cfg_registers.tile_mask* u_cfg_registers.lane_mask*}]]]
      lappend sites [list cfg_status {*}[spare_centre [spare_instances {u_cfg_registers.cfg_status*}]]]
      set ports {}
      foreach bterm [$block getBTerms] {
        if {[string match {cfg_status\[*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
          lappend ports [$bterm getNet]
        }
      }
      lappend sites [list status_port {*}[spare_centre [spare_fanin $ports]]]
      lappend sites [list cfg_decode {*}[spare_centre [spare_instances {
        u_cfg_parser.register_write* u_cfg_parser.register_value* u_cfg_parser.enable_value*}]]]
      lappend sites [list tap_writer {*}[spare_centre [spare_instances {u_tap_writer.*}]]]
    }
    default {
      error "spares: no change sites for [$block getName]"
    }
  }
  return $sites
}

# KEEP-OUTS
# Boxes that hold no group, in database units. At the top, the spine's mouth
# beside u_tile_0 is where routing is tightest, so no group stands within
# 13 um west and 22 um east of that tile's west edge, or within 14 um below
# and 17 um above its top edge (the spine is the 12 um above that edge).
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set tile [$block findInst u_tile_0]
  if {$tile eq "NULL"} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [$tile getBBox]
  list [list [expr {[$box xMin] - 13 * $dbu}] [expr {[$box yMax] - 14 * $dbu}] \
    [expr {[$box xMin] + 22 * $dbu}] [expr {[$box yMax] + 17 * $dbu}]]
}

proc spare_inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# FREE ROWS
# The free stretches of the rows, by row y, that no fixed cell, block,
# placement blockage or keep-out box covers. Other cells are not yet
# legalized after global placement, so detailed placement moves them off
# the groups.
proc spare_subtract {intervals low high} {
  set left {}
  foreach interval $intervals {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend left $interval
      continue
    }
    if {$low > $a} {
      lappend left [list $a $low]
    }
    if {$high < $b} {
      lappend left [list $high $b]
    }
  }
  return $left
}

proc spare_intersect {first second} {
  set both {}
  foreach one $first {
    foreach two $second {
      set a [expr {max([lindex $one 0], [lindex $two 0])}]
      set b [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$b > $a} {
        lappend both [list $a $b]
      }
    }
  }
  return $both
}

# Take a box off the free rows.
proc spare_take {box} {
  global spare_rows spare_row_height spare_row_base
  lassign $box x0 y0 x1 y1
  set first [expr {($y0 - $spare_row_base) / $spare_row_height}]
  for {set y [expr {$spare_row_base + $first * $spare_row_height}]} {$y < $y1} {incr y $spare_row_height} {
    if {$y + $spare_row_height > $y0 && [dict exists $spare_rows $y]} {
      dict with spare_rows $y {
        set free [spare_subtract $free $x0 $x1]
      }
    }
  }
}

proc spare_free_rows {keepouts} {
  global spare_rows spare_row_height spare_row_base
  set block [ord::get_db_block]
  set spare_rows [dict create]
  set spare_row_base {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spare_row_height [expr {[$box yMax] - $y}]
    set pitch [$row getSpacing]
    set grid [expr {[lindex [$row getOrigin] 0] % $pitch}]
    if {$spare_row_base eq "" || $y < $spare_row_base} {
      set spare_row_base $y
    }
    if {![dict exists $spare_rows $y]} {
      dict set spare_rows $y [dict create orient [$row getOrient] pitch $pitch grid $grid free {}]
    }
    set entry [dict get $spare_rows $y]
    if {[dict get $entry orient] ne [$row getOrient] || [dict get $entry grid] != $grid} {
      error "spares: rows at y $y differ in orientation or site grid"
    }
    dict lappend entry free [list [$box xMin] [$box xMax]]
    dict set spare_rows $y $entry
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      spare_take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $keepouts {
    spare_take $box
  }
}

# The lower left corner of the free place nearest the target for a group of
# the given width over the given number of rows, in database units.
proc spare_find_place {width lines target_x target_y} {
  global spare_rows spare_row_height
  set order {}
  foreach y [dict keys $spare_rows] {
    lappend order [list [expr {abs($y + $lines * $spare_row_height / 2.0 - $target_y)}] $y]
  }
  set best {}
  set best_cost Inf
  foreach item [lsort -real -index 0 $order] {
    lassign $item distance_y y
    if {$distance_y >= $best_cost} {
      break
    }
    set entry [dict get $spare_rows $y]
    set pitch [dict get $entry pitch]
    set grid [dict get $entry grid]
    set free [dict get $entry free]
    for {set line 1} {$line < $lines && [llength $free]} {incr line} {
      set above [expr {$y + $line * $spare_row_height}]
      if {![dict exists $spare_rows $above] || [dict get $spare_rows $above grid] != $grid} {
        set free {}
        break
      }
      set free [spare_intersect $free [dict get $spare_rows $above free]]
    }
    foreach interval $free {
      lassign $interval a b
      set low [expr {$a + ($grid - $a) % $pitch}]
      set high [expr {$b - $width - ($b - $width - $grid) % $pitch}]
      if {$high < $low} {
        continue
      }
      set x [expr {round($target_x - $width / 2.0)}]
      set x [expr {$x - ($x - $grid) % $pitch}]
      set x [expr {min(max($x, $low), $high)}]
      set cost [expr {hypot($x + $width / 2.0 - $target_x, $distance_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place for a group of $width by $lines rows"
  }
  return $best
}

# GROUPS
# Cells as name, master and width, packed into the fewest rows of about
# spare_line_width, widest first; each row is a list of cells.
proc spare_pack {cells} {
  global spare_line_width
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  set widest 0
  foreach cell $cells {
    incr total [lindex $cell 2]
    set widest [expr {max($widest, [lindex $cell 2])}]
  }
  set lines [expr {max(1, int(ceil($total / ($spare_line_width * $dbu))))}]
  set capacity [expr {max($widest, int(ceil(double($total) / $lines)))}]
  set sorted [lsort -integer -decreasing -index 2 $cells]
  while 1 {
    set rows [lrepeat $lines {}]
    set used [lrepeat $lines 0]
    set fits 1
    foreach cell $sorted {
      set placed 0
      for {set line 0} {$line < $lines} {incr line} {
        if {[lindex $used $line] + [lindex $cell 2] <= $capacity} {
          lset rows $line [concat [lindex $rows $line] [list $cell]]
          lset used $line [expr {[lindex $used $line] + [lindex $cell 2]}]
          set placed 1
          break
        }
      }
      if {!$placed} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $rows
    }
    incr capacity 54
  }
}

# Create group number with the given mix of kinds beside the target (in
# database units): its gates and its tie cell, placed FIRM on free sites,
# every gate input on the tie net and every output open. Returns the
# group's centre.
proc spare_group {number mix target_x target_y} {
  global spare_kinds spare_tie_cell spare_rows spare_row_height spare_centres
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_g%02d $number]
  set cells {}
  foreach {kind cell} $spare_kinds {
    if {[dict exists $mix $kind]} {
      set master [$db findMaster $cell]
      for {set index 0} {$index < [dict get $mix $kind]} {incr index} {
        lappend cells [list ${prefix}_${kind}_$index $master [$master getWidth]]
      }
    }
  }
  set master [$db findMaster $spare_tie_cell]
  lappend cells [list ${prefix}_tie $master [$master getWidth]]

  set rows [spare_pack $cells]
  set width 0
  foreach row $rows {
    set row_width 0
    foreach cell $row {
      incr row_width [lindex $cell 2]
    }
    set width [expr {max($width, $row_width)}]
  }
  lassign [spare_find_place $width [llength $rows] $target_x $target_y] x y

  set net [odb::dbNet_create $block ${prefix}_low]
  for {set line 0} {$line < [llength $rows]} {incr line} {
    set row_y [expr {$y + $line * $spare_row_height}]
    set orient [dict get $spare_rows $row_y orient]
    set cell_x $x
    foreach cell [lindex $rows $line] {
      lassign $cell name master cell_width
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || $name eq "${prefix}_tie"} {
          $iterm connect $net
        }
      }
      $inst setDoNotTouch 1
      incr cell_x $cell_width
    }
  }
  $net setDoNotTouch 1
  set height [expr {[llength $rows] * $spare_row_height}]
  spare_take [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set centre [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
  lappend spare_centres $centre
  return $centre
}

# COVERAGE
# The largest distance from a point of a row, along its middle, to the
# nearest of the centres (database units). For each row height the squared
# distance to centre i is a line in x plus x squared; the lower envelope of
# those lines gives the nearest centre, and the largest distance lies at an
# end of a row or of an envelope piece. Points inside a keep-out box are
# measured apart. Returns the distance outside the boxes with its point,
# then the distance inside them, all in microns.
proc spare_envelope {centres y} {
  set lines {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend lines [list $cx [expr {($cy - $y) * ($cy - $y)}]]
  }
  set lines [lsort -real -index 0 [lsort -real -index 1 $lines]]
  set hull {}
  set starts {}
  foreach line $lines {
    lassign $line cx dy2
    if {[llength $hull] && [lindex $hull end 0] == $cx} {
      continue
    }
    set intercept [expr {$cx * $cx + $dy2}]
    while {[llength $hull]} {
      lassign [lindex $hull end] last_x last_dy2
      set start [expr {($intercept - $last_x * $last_x - $last_dy2) / (2.0 * ($cx - $last_x))}]
      if {[llength $hull] > 1 && $start <= [lindex $starts end]} {
        set hull [lrange $hull 0 end-1]
        set starts [lrange $starts 0 end-1]
      } else {
        break
      }
    }
    if {[llength $hull]} {
      lappend starts $start
    } else {
      lappend starts -Inf
    }
    lappend hull $line
  }
  list $hull $starts
}

proc spare_segment_worst {envelope a b} {
  lassign $envelope hull starts
  set worst -1
  set worst_x $a
  for {set piece 0} {$piece < [llength $hull]} {incr piece} {
    set from [lindex $starts $piece]
    set to [expr {$piece + 1 < [llength $hull] ? [lindex $starts [expr {$piece + 1}]] : Inf}]
    set low [expr {max($a, $from)}]
    set high [expr {min($b, $to)}]
    if {$high < $low} {
      continue
    }
    lassign [lindex $hull $piece] cx dy2
    foreach x [list $low $high] {
      set distance [expr {sqrt(($x - $cx) * ($x - $cx) + $dy2)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_x $x
      }
    }
  }
  list $worst $worst_x
}

proc spare_coverage {centres keepouts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $centres]} {
    error "spares: no group to measure coverage from"
  }
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [expr {([$box yMin] + [$box yMax]) / 2.0}] [list [$box xMin] [$box xMax]]
  }
  set worst 0.0
  set worst_point {0 0}
  set inside 0.0
  dict for {y spans} $segments {
    set envelope [spare_envelope $centres $y]
    foreach span $spans {
      lassign $span a b
      set outside [list $span]
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} {
          continue
        }
        set outside [spare_subtract $outside $x0 $x1]
        if {min($b, $x1) > max($a, $x0)} {
          lassign [spare_segment_worst $envelope [expr {max($a, $x0)}] [expr {min($b, $x1)}]] distance
          set inside [expr {max($inside, $distance)}]
        }
      }
      foreach part $outside {
        lassign [spare_segment_worst $envelope {*}$part] distance x
        if {$distance > $worst} {
          set worst $distance
          set worst_point [list $x $y]
        }
      }
    }
  }
  list [expr {$worst / $dbu}] [expr {[lindex $worst_point 0] / $dbu}] [expr {[lindex $worst_point 1] / $dbu}] \
    [expr {$inside / $dbu}]
}

# Cover groups from number first on, until every row point outside the
# keep-out boxes is within limit um of a group. Each goes to the uncovered
# row point within limit of the worst point that covers the most uncovered
# points, or onto the worst point itself where that did not cover it.
# Returns the next free group number.
proc spare_cover {first limit keepouts} {
  global spare_centres spare_cover_mix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$limit * $dbu}]

  # Row points every micron, on every other row, with the distance to the
  # nearest group.
  set points {}
  set index 0
  foreach row [$block getRows] {
    if {[incr index] % 2} {
      continue
    }
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
      set kept 0
      foreach keepout $keepouts {
        incr kept [spare_inside $keepout $x $y]
      }
      if {!$kept} {
        lappend points [list $x $y]
      }
    }
  }
  set nearest {}
  foreach point $points {
    lassign $point x y
    set distance Inf
    foreach centre $spare_centres {
      set distance [expr {min($distance, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    lappend nearest $distance
  }

  set number $first
  set last {}
  while 1 {
    lassign [spare_coverage $spare_centres $keepouts] worst worst_x worst_y
    if {$worst <= $limit} {
      break
    }
    if {$number - $first >= 200} {
      error "spares: coverage still $worst um after 200 cover groups"
    }
    set worst_x [expr {$worst_x * $dbu}]
    set worst_y [expr {$worst_y * $dbu}]
    set target [list $worst_x $worst_y]
    if {$last ne [list $worst_x $worst_y]} {
      set candidates {}
      set near {}
      foreach point $points distance $nearest {
        lassign $point x y
        set from_worst [expr {hypot($x - $worst_x, $y - $worst_y)}]
        if {$distance > $reach && $from_worst <= 2 * $reach} {
          lappend near $point
          if {$from_worst <= $reach} {
            lappend candidates $point
          }
        }
      }
      set step [expr {max(1, [llength $candidates] / 150)}]
      set best_gain 0
      for {set index 0} {$index < [llength $candidates]} {incr index $step} {
        lassign [lindex $candidates $index] candidate_x candidate_y
        set gain 0
        foreach point $near {
          if {hypot([lindex $point 0] - $candidate_x, [lindex $point 1] - $candidate_y) <= $reach} {
            incr gain
          }
        }
        if {$gain > $best_gain} {
          set best_gain $gain
          set target [list $candidate_x $candidate_y]
        }
      }
    }
    set last [list $worst_x $worst_y]
    lassign [spare_group $number $spare_cover_mix {*}$target] centre_x centre_y
    incr number
    set updated {}
    foreach point $points distance $nearest {
      lappend updated [expr {min($distance, hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y))}]
    }
    set nearest $updated
  }
  return $number
}

# PLACEMENT
# Change groups of the given mix at every change site, then cover groups,
# with no group in a keep-out box; the supply pins join the grid. A line for
# each group and the coverage go to the log and the report.
proc place_spare_cells {change_mix limit report} {
  global spare_centres
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts [spare_keepouts]
  set spare_centres {}
  spare_free_rows $keepouts

  set lines {}
  set number 0
  foreach site [spare_change_sites] {
    lassign $site name site_x site_y
    lassign [spare_group $number $change_mix $site_x $site_y] x y
    lappend lines [format "spare group %02d: change group for %s at (%.2f, %.2f) um, %.2f um from it" $number $name \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {hypot($x - $site_x, $y - $site_y) / $dbu}]]
    incr number
  }
  set changes $number
  set number [spare_cover $number $limit $keepouts]
  for {set group $changes} {$group < $number} {incr group} {
    lassign [lindex $spare_centres $group] x y
    lappend lines [format "spare group %02d: cover group at (%.2f, %.2f) um" $group [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  lassign [spare_coverage $spare_centres $keepouts] worst x y inside
  lappend lines [format "spare coverage: %d groups (%d change, %d cover), every row point within %.2f um of one, worst at (%.2f, %.2f)" \
    $number $changes [expr {$number - $changes}] $worst $x $y]
  if {[llength $keepouts]} {
    lappend lines [format "spare coverage: row points in the keep-out boxes within %.2f um" $inside]
  }
  set file [open $report w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
  global_connect
}
