# DECOUPLING CELLS
# Decap cells go into the gaps of the rows after the last repair that moves
# cells and before detailed routing, so that the router sees their first
# metal. The die is cut into square regions. Each region's power density is
# its cells' power (the session's corner, vectorless activity: the
# constraints' clocks and the default input activity propagated) over its
# row area, and its share of free row space is
#
#   share = max_share * min(1, density / reference density)
#
# where the reference density is the 90th percentile over the regions that
# hold cells. The regions of the accumulators, the trunk and chain registers
# and the clock buffers thus get the most, idle and sparse regions less.
# Within a region every gap of eight sites or more gets that share, as the
# widest decap cells that fit, in the gap's middle, so the rest of the gap
# stays on both sides for fillers. A decap takes the threshold implant of
# its left neighbour, as the fillers do. Decaps are FIRM: later legalization
# moves only the cells around them.

proc decap_master_sites {site_width vt} {
  set db [ord::get_db]
  set masters {}
  foreach size {10 6 4 2 1} {
    set master [$db findMaster DECAPx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "decap: no master DECAPx${size}_ASAP7_75t_$vt"
    }
    lappend masters [list $master [expr {[$master getWidth] / $site_width}]]
  }
  return $masters
}

proc cell_vt {inst} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    return $vt
  }
  return R
}

# Cells' power summed by region; the region is the cell's origin's.
proc region_power {block region} {
  set corner [sta::cmd_corner]
  set powers [dict create]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set power [lindex [sta::instance_power $cell $corner] 3]
    lassign [$inst getOrigin] x y
    set key [list [expr {$x / $region}] [expr {$y / $region}]]
    if {![dict exists $powers $key]} {
      dict set powers $key 0.0
    }
    dict set powers $key [expr {[dict get $powers $key] + $power}]
  }
  return $powers
}

# Occupied intervals of one row, in sites from the row's origin.
proc row_gaps {row insts site_width blockages} {
  set box [$row getBBox]
  set x0 [$box xMin]
  set sites [$row getSiteCount]
  set taken {}
  foreach inst $insts {
    set ibox [$inst getBBox]
    set from [expr {int(floor(double([$ibox xMin] - $x0) / $site_width))}]
    set to [expr {int(ceil(double([$ibox xMax] - $x0) / $site_width))}]
    lappend taken [list $from $to $inst]
  }
  foreach bbox $blockages {
    if {[$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin] && [$bbox xMax] > $x0 && [$bbox xMin] < [$box xMax]} {
      set from [expr {int(floor(double([$bbox xMin] - $x0) / $site_width))}]
      set to [expr {int(ceil(double([$bbox xMax] - $x0) / $site_width))}]
      lappend taken [list $from $to NULL]
    }
  }
  # Cells and blockages of other rows at this height are clipped away.
  set clipped {}
  foreach interval $taken {
    lassign $interval from to inst
    set from [expr {max(0, $from)}]
    set to [expr {min($sites, $to)}]
    if {$to > $from} {
      lappend clipped [list $from $to $inst]
    }
  }
  set taken [lsort -integer -index 0 $clipped]
  set gaps {}
  set at 0
  set left NULL
  foreach interval $taken {
    lassign $interval from to inst
    if {$from > $at} {
      lappend gaps [list $at $from $left]
    }
    if {$to > $at} {
      set at $to
      set left $inst
    }
  }
  if {$at < $sites} {
    lappend gaps [list $at $sites $left]
  }
  return $gaps
}

proc place_decaps {max_share region_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [expr {int($region_um * $dbu)}]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]

  # Row cells by row, and macros and blocks as obstacles on every row they
  # cross.
  set by_row [dict create]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles $inst
      continue
    }
    set y [[$inst getBBox] yMin]
    dict lappend by_row $y $inst
  }
  # Hard placement blockages count as obstacles too.
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }

  # Free sites and row area by region, then the densities.
  set powers [region_power $block $region]
  set row_area [dict create]
  set used_area [dict create]
  set gaps_by_row {}
  foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    set insts {}
    if {[dict exists $by_row $y]} {
      set insts [dict get $by_row $y]
    }
    foreach obstacle $obstacles {
      set obox [$obstacle getBBox]
      if {[$obox yMin] < [$box yMax] && [$obox yMax] > $y && [$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax]} {
        lappend insts $obstacle
      }
    }
    set gaps [row_gaps $row $insts $site_width $blockages]
    lappend gaps_by_row [list $row $gaps]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $region} {
      set key [list [expr {$x / $region}] [expr {$y / $region}]]
      set width [expr {min($region - $x % $region, [$box xMax] - $x)}]
      if {![dict exists $row_area $key]} {
        dict set row_area $key 0.0
      }
      dict set row_area $key [expr {[dict get $row_area $key] + double($width) * $row_height}]
    }
    foreach inst $insts {
      set ibox [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$ibox xMin] < [$box xMin] || [$ibox xMin] >= [$box xMax]} {
        continue
      }
      set key [list [expr {[$ibox xMin] / $region}] [expr {$y / $region}]]
      if {![dict exists $used_area $key]} {
        dict set used_area $key 0.0
      }
      dict set used_area $key [expr {[dict get $used_area $key] + double([$ibox xMax] - [$ibox xMin]) * $row_height}]
    }
  }
  set densities [dict create]
  dict for {key power} $powers {
    if {[dict exists $row_area $key] && [dict get $row_area $key] > 0} {
      dict set densities $key [expr {$power / [dict get $row_area $key]}]
    }
  }
  set sorted [lsort -real [dict values $densities]]
  if {![llength $sorted]} {
    error "decap: no region holds a cell"
  }
  set reference [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  if {$reference <= 0} {
    error "decap: the regions' power is zero; no activity was propagated"
  }

  # Fill each gap's share, widest cells first, centred in the gap.
  set counts [dict create]
  set placed_area 0.0
  set index 0
  foreach entry $gaps_by_row {
    lassign $entry row gaps
    set box [$row getBBox]
    set y [$box yMin]
    foreach gap $gaps {
      lassign $gap from to left
      set width [expr {$to - $from}]
      if {$width < 8} {
        continue
      }
      set key [list [expr {([$box xMin] + $from * $site_width) / $region}] [expr {$y / $region}]]
      set density 0.0
      if {[dict exists $densities $key]} {
        set density [dict get $densities $key]
      }
      set share [expr {$max_share * min(1.0, $density / $reference)}]
      set want [expr {int($share * $width)}]
      set vt [expr {$left eq "NULL" || [[$left getMaster] isBlock] ? "R" : [cell_vt $left]}]
      set pieces {}
      set taken 0
      foreach pair [decap_master_sites $site_width $vt] {
        lassign $pair master sites
        while {$taken + $sites <= $want} {
          lappend pieces [list $master $sites]
          incr taken $sites
        }
      }
      if {!$taken} {
        continue
      }
      set at [expr {$from + ($width - $taken) / 2}]
      foreach piece $pieces {
        lassign $piece master sites
        set inst [odb::dbInst_create $block $master decap_[incr index]]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $at * $site_width}] $y
        $inst setPlacementStatus FIRM
        dict incr counts [$master getName]
        set placed_area [expr {$placed_area + double($sites * $site_width) * $row_height}]
        incr at $sites
      }
    }
  }

  # Report: cells by master, and area against the free row area.
  set free 0.0
  dict for {key area} $row_area {
    set used 0.0
    if {[dict exists $used_area $key]} {
      set used [dict get $used_area $key]
    }
    set free [expr {$free + max(0.0, $area - $used)}]
  }
  set file [open $report w]
  puts $file [format "decap: regions %.2f um, largest share %.2f, reference density %.4g W/um2" \
    $region_um $max_share [expr {$reference * $dbu * $dbu}]]
  dict for {master count} [lsort -stride 2 -index 0 $counts] {
    puts $file [format "decap: %-24s %6d" $master $count]
  }
  puts $file [format "decap: %d cells, %.1f um2 of %.1f um2 free row area (%.1f%%)" $index \
    [expr {$placed_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100.0 * $placed_area / max($free, 1.0)}]]
  close $file
  if {!$index} {
    error "decap: no decap cell was placed"
  }
  return $index
}
