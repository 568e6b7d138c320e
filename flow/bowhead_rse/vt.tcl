source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/reports.tcl
read_stage 4_eco
set ::clock_tree_built 1
read_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $build/4_eco.spef
}
set_propagated_clock [all_clocks]

# THRESHOLD CLASSES
# As in the tile (flow/rse_tile/vt.tcl): at SS an LVT cell takes about 15%
# and an SLVT cell 50 to 80% more energy a transition than its RVT twin.
# Each LVT or SLVT cell of the top becomes RVT, the cells with the most
# setup slack first, if every path through it keeps SETUP_KEEP_PS at SS;
# else it goes back. In release 1.5's first top on the new tile, its own
# cells drew 4.65 mW in LVT and 2.76 mW in SLVT of 19.88 mW at full load
# (runs/22_top_power_attempt_1.rst). Clock cells, spare cells and held
# cells keep their class, and so does every cell between a tile's pin and
# the top's registers or memories on either side: the tile's port budgets
# count the top's share of each port path (make tile-boundary), so those
# cells stay as the route stage sized them. The twins share footprint and
# pins, so the routes stand.
set keep_ps 15.0
set block [ord::get_db_block]
set db [ord::get_db]

proc is_boundary_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# Cells on a path from a tile's output pin forward, or to a tile's input
# pin backward, up to the first register, memory or port.
set boundary [dict create]
proc mark_cone {iterm direction} {
  global boundary
  set work [list $iterm]
  while {[llength $work]} {
    set work [lassign $work term]
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "forward" && ![$other isInputSignal]} {
        continue
      }
      if {$direction eq "backward" && ![$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      if {[is_boundary_stop $inst] || [dict exists $boundary [$inst getName]]} {
        continue
      }
      dict set boundary [$inst getName] 1
      foreach next [$inst getITerms] {
        if {$direction eq "forward" && [$next isOutputSignal]} {
          lappend work $next
        }
        if {$direction eq "backward" && [$next isInputSignal]} {
          lappend work $next
        }
      }
    }
  }
}
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rse_tile"} {
    continue
  }
  incr tile_count
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      mark_cone $iterm forward
    } elseif {[$iterm isInputSignal]} {
      mark_cone $iterm backward
    }
  }
}
if {$tile_count != 8} {
  error "threshold classes: found $tile_count tiles, not 8"
}
puts "threshold classes: [dict size $boundary] cells between tile pins and registers keep their class"

proc cell_setup_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_slack [get_property [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]] slack_max]
    if {$pin_slack ne "" && [string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  return $slack
}

set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    continue
  }
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [dict exists $boundary [$inst getName]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$clock || $twin eq "NULL"} {
    continue
  }
  set slack [cell_setup_slack $inst]
  if {$slack eq "" || $slack < $keep_ps} {
    continue
  }
  lappend candidates [list $slack [$inst getName] $master ${base}_ASAP7_75t_R]
}
set swapped 0
set returned 0
set swapped_cells [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate - name master twin
  set inst [$block findInst $name]
  set slack [cell_setup_slack $inst]
  if {$slack eq "" || $slack < $keep_ps} {
    continue
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $twin
  set slack [cell_setup_slack $inst]
  if {$slack eq "" || $slack < $keep_ps} {
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
    incr returned
  } else {
    incr swapped
    dict set swapped_cells $name $master
  }
}

# A slower twin also loads its driver a little more, so a path that does
# not pass through it can fall below the figure: each swapped cell on a path
# under SETUP_KEEP_PS goes back, in up to ten rounds.
foreach round {1 2 3 4 5 6 7 8 9 10} {
  set undone 0
  foreach path [find_timing_paths -path_delay max -slack_max $keep_ps -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $swapped_cells $name]} {
        replace_cell $cell [dict get $swapped_cells $name]
        dict unset swapped_cells $name
        incr swapped -1
        incr returned
        incr undone
      }
    }
  }
  if {!$undone} {
    break
  }
}
# PATHS NEAR THE LIMIT
# Sign-off's extraction read the return chain's hop from stage 6 to stage
# 0, a long wire behind a weak register and a hold-buffer cell, at +9.7 ps
# where this stage read over 20 ps (runs/22_top_power_attempts.rst). On
# every path under NEAR_PS here, each RVT cell that is not a hold buffer,
# a clock cell or a boundary cell becomes LVT, the slowest first, until the
# path reaches NEAR_PS, if its end keeps HOLD_KEEP_PS of hold at FF.
set near_ps 30.0
set hold_keep_ps 8.0
set faster 0
set faster_returned 0
foreach path [find_timing_paths -path_delay max -slack_max $near_ps -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_pins -quiet [get_property $path endpoint]]
  if {$end eq ""} {
    continue
  }
  set links {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && $previous ne "" && [get_property $pin direction] eq "output"} {
      lappend links [list [expr {$arrival - $previous}] [get_full_name $cell]]
    }
    set previous $arrival
  }
  foreach link [lsort -real -decreasing -index 0 $links] {
    if {[get_property $end slack_max] >= $near_ps} {
      break
    }
    set name [lindex $link 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match hold* $name] || [dict exists $boundary $name] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_R$} $master -> base] || [regexp {^(SDF|DFF|ICG)} $base]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || [$db findMaster ${base}_ASAP7_75t_L] eq "NULL"} {
      continue
    }
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] ${base}_ASAP7_75t_L
    if {[get_property $end slack_min] < $hold_keep_ps} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
      incr faster_returned
    } else {
      incr faster
    }
  }
}
puts [format "threshold classes: %d cells on paths under %.0f ps made LVT, %d taken back" $faster $near_ps $faster_returned]

set after_setup [worst_slack -max]
set after_hold [worst_slack -min]
puts [format "threshold classes: %d of %d LVT and SLVT candidates made RVT, %d taken back; worst setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  $swapped [llength $candidates] $returned $before_setup $after_setup $before_hold $after_hold]
if {$after_setup < $before_setup - 0.05 && $after_setup < $keep_ps} {
  error "threshold classes: worst setup fell from $before_setup to $after_setup ps"
}

# The DEF and database keep the routes; the parasitics are the ECO stage's,
# since no wire changed.
write_stage 4_vt
file copy -force $build/4_eco.spef $build/4_vt.spef
check_clock_cells
stage_reports 4_vt
