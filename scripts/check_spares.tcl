# SETTINGS
# LEVEL and DEF name the layout, PLACED_DEF the placed layout whose spare
# cells it must keep (by default the level's 2_place.def in BUILD), and
# SPARE_TRIAL the trial mappings (runs/spare_trial.csv). USED_SPARES names
# the list of spare gates that a metal-only change connected (an empty list
# for a level that uses none); without it every spare gate must be free.
set level $::env(LEVEL)
set def_file $::env(DEF)
set build build
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set placed_file $build/$level/2_place.def
if {[info exists ::env(PLACED_DEF)]} {
  set placed_file $::env(PLACED_DEF)
}
set trial_file runs/spare_trial.csv
if {[info exists ::env(SPARE_TRIAL)]} {
  set trial_file $::env(SPARE_TRIAL)
}
set used_file ""
if {[info exists ::env(USED_SPARES)]} {
  set used_file $::env(USED_SPARES)
  if {$used_file eq ""} {
    puts "read         FAIL  USED_SPARES is set but names no file"
    exit 1
  }
}
set eco [expr {$used_file ne ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
source [file join [file dirname [info script]] .. flow common spares.tcl]

# Every row point within this distance of a group centre (um), and the
# pool of a change site counted over the spare gates within this distance
# of it (um).
set coverage_limit 15.0
set pool_distance 10.0

# SMALL PROCEDURES
set failures 0

# Run one item: its script returns a verdict and the measured figure. An
# error counts as a failure, so nothing unmeasured can pass. INFO marks a
# figure that is reported and not judged.
proc check {name script} {
  global failures
  if {[catch {uplevel #0 $script} result]} {
    set result [list FAIL "cannot measure: $result"]
  }
  lassign $result verdict figure
  puts [format "%-12s %s  %s" $name $verdict $figure]
  if {$verdict ni {PASS INFO}} {
    incr failures
  }
}

proc verdict {condition figure} {
  list [expr {$condition ? "PASS" : "FAIL"}] $figure
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

# READ
set tile_lef $build/rse_tile/rse_tile.lef
if {[info exists ::env(TILE_LEF)]} {
  set tile_lef $::env(TILE_LEF)
}
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "bowhead_rse"} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $tile_lef
  }
  read_def $def_file
} message]} {
  puts "read         FAIL  $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$eco} {
  puts "level $level, $def_file against $placed_file, used spare gates from $used_file"
} else {
  puts "level $level, $def_file against $placed_file"
}

# USED LIST
# After the comment lines, one line a connected gate: cone, gate index,
# cell, instance, x and y of the gate's centre (um) and its distance from
# the cone. An empty list means that the change used no spare.
set used [dict create]
set listings [dict create]
if {$eco} {
  if {[catch {
    set file [open $used_file]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set fields [regexp -all -inline {\S+} $line]
      lassign $fields cone index cell name x y distance
      if {[llength $fields] != 7 || ![string is double -strict $x] || ![string is double -strict $y]} {
        error "line not understood: $line"
      }
      dict set used $name [list $cell $x $y]
      dict incr listings $name
    }
  } message]} {
    puts "read         FAIL  used list $used_file: $message"
    exit 1
  }
}

# Spare gates by group, and the tie cells.
set gates [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g(\d\d)_tie$} $name -> group]} {
    dict set ties [scan $group %d] $inst
  } elseif {[llength [set parts [spare_name_parts $name]]]} {
    dict lappend gates [lindex $parts 0] $inst
  }
}
set groups [lsort -integer -unique [concat [dict keys $gates] [dict keys $ties]]]

# Free gates: in release 1.1 every gate, after a change those not listed.
set free [dict create]
dict for {group insts} $gates {
  dict set free $group [lmap inst $insts {
    if {[dict exists $used [$inst getName]]} continue
    set inst
  }]
}

# A tie net is a group's tie net or any net that a tie cell drives.
proc tie_net {net} {
  if {[regexp {^spare_g\d\d_low$} [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# PLACEMENT
# Each spare cell of the placed layout is in this one, of the same cell, at
# the same place and orientation, and fixed; none is new.
check placement {
  set file [open $placed_file]
  set text [read $file]
  close $file
  if {![regexp {\nCOMPONENTS (\d+) ;(.*)\nEND COMPONENTS} $text -> count components]} {
    error "no components in $placed_file"
  }
  set placed [dict create]
  foreach {match name master status x y orient} [regexp -all -inline -line \
    {^\s*-\s+(spare_g\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $components] {
    dict set placed $name [list $master $x $y $orient]
  }
  set kept 0
  set moved 0
  set loose 0
  set missing 0
  set added 0
  set wrong {}
  dict for {name place} $placed {
    lassign $place master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      lappend wrong "$name missing"
      continue
    }
    lassign [$inst getLocation] final_x final_y
    set final_orient [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE} [$inst getOrient]]
    if {[[$inst getMaster] getName] ne $master || $final_x != $x || $final_y != $y || $final_orient ne $orient} {
      incr moved
      lappend wrong "$name at ([um $final_x], [um $final_y]) $final_orient, placed at ([um $x], [um $y]) $orient"
    } elseif {![$inst isFixed]} {
      incr loose
      lappend wrong "$name [$inst getPlacementStatus]"
    } else {
      incr kept
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![dict exists $placed [$inst getName]]} {
      incr added
      lappend wrong "[$inst getName] added"
    }
  }
  set figure "[dict size $placed] spare cells placed, $kept fixed in place, $moved moved, $loose not fixed,\
    $missing missing, $added added"
  if {[llength $wrong]} {
    append figure " ([join [lrange $wrong 0 2] {; }])"
  }
  verdict [expr {[dict size $placed] > 0 && $kept == [dict size $placed] && $added == 0}] $figure
}

# LISTED GATES
# After a change, each gate of the used list is a spare gate of the layout,
# listed once, of the cell and at the place that the list gives.
if {$eco} {
  check list {
    set matched 0
    set wrong {}
    set kinds_listed [dict create]
    dict for {name entry} $used {
      lassign $entry cell x y
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![llength [spare_name_parts $name]]} {
        lappend wrong "$name is no spare gate of $level"
        continue
      }
      dict incr kinds_listed [lindex [spare_name_parts $name] 1]
      set box [$inst getBBox]
      set centre_x [expr {double(([$box xMin] + [$box xMax]) / 2) / $dbu}]
      set centre_y [expr {double(([$box yMin] + [$box yMax]) / 2) / $dbu}]
      set master [[$inst getMaster] getName]
      if {$master ne $cell} {
        lappend wrong "$name is a $master, listed as $cell"
      } elseif {abs($centre_x - $x) > 0.0015 || abs($centre_y - $y) > 0.0015} {
        lappend wrong [format "%s centred at (%.3f, %.3f), listed at (%.3f, %.3f)" $name $centre_x $centre_y $x $y]
      } else {
        incr matched
      }
    }
    dict for {name count} $listings {
      if {$count > 1} {
        lappend wrong "$name listed $count times"
      }
    }
    set figure "[dict size $used] gates listed"
    if {[dict size $kinds_listed]} {
      append figure " ([join [lmap {kind count} $kinds_listed {string cat $kind " " $count}] {, }])"
    }
    append figure ", $matched spare gates of the listed cell and place"
    if {[llength $wrong]} {
      append figure " ([join [lrange $wrong 0 2] {; }])"
    }
    verdict [expr {[llength $wrong] == 0}] $figure
  }

  # Each listed gate is in use: every input on a signal net that is no tie
  # net, and the output driving a net of its own with a load. An input left
  # low where low is neutral fails here too; the tile's change uses every
  # input of its gates.
  check used {
    set connected 0
    set wrong {}
    dict for {name entry} $used {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![llength [spare_name_parts $name]]} {
        lappend wrong "$name not in the layout"
        continue
      }
      set faults [llength $wrong]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL"} {
            lappend wrong "$name/$pin open"
          } elseif {[tie_net $net]} {
            lappend wrong "$name/$pin still on the tie net [$net getName]"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {$net eq "NULL"} {
            lappend wrong "$name/$pin open"
            continue
          }
          set loads [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
              continue
            }
            if {[$other isInputSignal]} {
              incr loads
            } elseif {[$other isOutputSignal]} {
              lappend wrong "[$net getName] driven by [[$other getInst] getName] too"
            }
          }
          if {$loads == 0} {
            lappend wrong "$name/$pin drives [$net getName] with no load"
          }
        }
      }
      if {[llength $wrong] == $faults} {
        incr connected
      }
    }
    set figure "$connected of [dict size $used] listed gates with every input on a signal net and a load on the output"
    if {[llength $wrong]} {
      append figure " ([join [lrange $wrong 0 2] {; }])"
    }
    verdict [expr {[llength $wrong] == 0}] $figure
  }
}

# TIES
# Each group's free gates have their inputs on its tie net, which its tie
# cell alone drives and which reaches nothing else. After a change the
# free gates are those not listed, so a gate connected and not listed
# fails here and under OUTPUTS.
set unlisted [expr {$eco ? ", not listed as used" : ""}]
check ties {
  set inputs 0
  set tied 0
  set foreign 0
  set wrong {}
  foreach group $groups {
    set prefix [format spare_g%02d $group]
    set net [$block findNet ${prefix}_low]
    if {$net eq "NULL" || ![dict exists $ties $group]} {
      lappend wrong "$prefix has no tie net or tie cell"
      continue
    }
    set tie [dict get $ties $group]
    set members [dict create $tie 1]
    foreach inst [dict get $gates $group] {
      dict set members $inst 1
    }
    foreach inst [dict get $free $group] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          incr inputs
          if {[$iterm getNet] eq $net} {
            incr tied
          } else {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] not on ${prefix}_low$unlisted"
          }
        }
      }
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      if {![dict exists $members [$iterm getInst]]} {
        incr foreign
        lappend wrong "[[$iterm getInst] getName] on ${prefix}_low"
      } elseif {[$iterm isOutputSignal]} {
        incr drivers [expr {[$iterm getInst] eq $tie && [[$tie getMaster] getName] eq $spare_tie_cell}]
      }
    }
    incr foreign [llength [$net getBTerms]]
    if {$drivers != 1} {
      lappend wrong "${prefix}_low not driven by its $spare_tie_cell"
    }
  }
  set figure "[llength $groups] groups, $tied of $inputs [expr {$eco ? "inputs of unlisted gates" : "gate inputs"}] on their tie nets,\
    $foreign other pins on them"
  if {[llength $wrong]} {
    append figure " ([join [lrange $wrong 0 2] {; }])"
  }
  verdict [expr {[llength $groups] > 0 && $inputs > 0 && $tied == $inputs && [llength $wrong] == 0}] $figure
}

# OUTPUTS
check outputs {
  set outputs 0
  set open 0
  set wrong {}
  dict for {group insts} $free {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          incr outputs
          if {[$iterm getNet] eq "NULL"} {
            incr open
          } else {
            lappend wrong "[$inst getName] drives [[$iterm getNet] getName]$unlisted"
          }
        }
      }
    }
  }
  set figure "$open of $outputs [expr {$eco ? "unlisted gate outputs" : "gate outputs"}] open"
  if {[llength $wrong]} {
    append figure " ([join [lrange $wrong 0 2] {; }])"
  }
  verdict [expr {$outputs > 0 && $open == $outputs}] $figure
}

# KEEP-OUT
# No spare cell in the spine's mouth at the top.
set keepouts [spare_keepouts]
check keepout {
  if {![llength $keepouts]} {
    if {$level eq "bowhead_rse"} {
      error "no keep-out box found"
    }
    list PASS "no keep-out box at this level"
  } else {
    set inside 0
    foreach inst [$block getInsts] {
      if {[string match spare_g* [$inst getName]]} {
        set box [$inst getBBox]
        foreach keepout $keepouts {
          incr inside [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]
        }
      }
    }
    set boxes {}
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      lappend boxes [format "x %.1f to %.1f, y %.1f to %.1f um" [um $x0] [um $x1] [um $y0] [um $y1]]
    }
    verdict [expr {$inside == 0}] "$inside spare cells in the spine's mouth ([join $boxes {; }])"
  }
}

# FREE GATES
# After a change, the gates left for a later one, by kind, and the groups
# that still hold a free gate of every kind. Reported, not judged.
if {$eco} {
  check free {
    set counts [dict create]
    foreach {kind cell} $spare_kinds {
      dict set counts $kind 0
    }
    set left 0
    set whole 0
    set total 0
    dict for {group insts} $gates {
      incr total [llength $insts]
      set present [dict create]
      foreach inst [dict get $free $group] {
        set kind [lindex [spare_name_parts [$inst getName]] 1]
        dict incr counts $kind
        dict set present $kind 1
        incr left
      }
      incr whole [expr {[dict size $present] == [dict size $counts]}]
    }
    list INFO "left for a later change, not judged: $left of $total gates free\
      ([join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]),\
      $whole of [dict size $gates] groups with a free gate of every kind"
  }
}

# Group centres: the middle of each group's free cells and tie cell. After
# a change a group without a free gate is left out.
set centres {}
foreach group $groups {
  set members {}
  if {[dict exists $free $group]} {
    set members [dict get $free $group]
  }
  if {$eco && ![llength $members]} {
    continue
  }
  if {[dict exists $ties $group]} {
    lappend members [dict get $ties $group]
  }
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# COVERAGE
# Every point of the rows, outside the keep-out box, within the limit of a
# group centre; the points inside the box are reported. The limit and the
# pool's factor below size the pool that release 1.1 placed. After a change
# the same figures are taken over the free gates that remain and reported
# for the next change, which has no trial mapping yet to size a bar from;
# the used gates were planned out of that pool, so its bars are not judged
# again. Each line says whether the 1.1 bar would still be met.
check coverage {
  lassign [spare_coverage $centres $keepouts] worst x y inside
  if {$eco} {
    set figure [format "left for a later change, not judged: every row point within %.2f um of one of %d groups with a free gate\
      (1.1 bar %.0f um %s), worst at (%.2f, %.2f)" $worst [llength $centres] $coverage_limit \
      [expr {$worst <= $coverage_limit ? "met" : "not met"}] $x $y]
  } else {
    set figure [format "every row point within %.2f um of one of %d groups (at most %.0f), worst at (%.2f, %.2f)" \
      $worst [llength $centres] $coverage_limit $x $y]
  }
  if {[llength $keepouts]} {
    append figure [format ", row points in the spine's mouth within %.2f um" $inside]
  }
  if {$eco} {
    list INFO $figure
  } else {
    verdict [expr {$worst <= $coverage_limit}] $figure
  }
}

# POOL
# Near each change site the spare gates of every kind number at least twice
# the gates of that kind in the level's trial mapping. After a change the
# free gates are counted, and each site's least multiple of the trial is
# printed below the item.
set site_lines {}
check pool {
  set trial [dict create]
  set file [open $trial_file]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string match level,* $line] || $line eq ""} {
      continue
    }
    lassign [split $line ,] trial_level change kind cell count
    if {$trial_level eq $level} {
      if {![dict exists $spare_kinds $kind] || ![string is integer -strict $count]} {
        error "bad line in $trial_file: $line"
      }
      dict incr trial $kind $count
    }
  }
  close $file
  if {![dict size $trial]} {
    error "no trial mapping of $level in $trial_file"
  }
  set sites [spare_change_sites]
  set short {}
  set least Inf
  foreach site $sites {
    lassign $site name site_x site_y
    set near [dict create]
    dict for {group insts} $free {
      foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {hypot($x - $site_x, $y - $site_y) <= $pool_distance * $dbu} {
          dict incr near [lindex [spare_name_parts [$inst getName]] 1]
        }
      }
    }
    set site_least Inf
    set site_kinds {}
    dict for {kind count} $trial {
      set have [expr {[dict exists $near $kind] ? [dict get $near $kind] : 0}]
      set least [expr {min($least, double($have) / $count)}]
      set site_least [expr {min($site_least, double($have) / $count)}]
      lappend site_kinds "$kind $have"
      if {$have < 2 * $count} {
        lappend short "$name $kind $have of [expr {2 * $count}]"
      }
    }
    lappend site_lines [format "pool site %-13s %4.1f times the trial, free within %.0f um: %s" $name $site_least $pool_distance \
      [join $site_kinds {, }]]
  }
  set gates_needed 0
  dict for {kind count} $trial {
    incr gates_needed $count
  }
  set figure [format "%d change sites, trial of %d gates (%s), least pool within %.0f um %.1f times the trial" \
    [llength $sites] $gates_needed [join [lmap {kind count} $trial {string cat $kind " " $count}] {, }] $pool_distance $least]
  if {$eco} {
    if {![llength $sites]} {
      error "no change site found"
    }
    set figure "left for a later change, not judged: $figure of free gates, 1.1 bar of twice the trial"
    if {[llength $short]} {
      append figure " not met in [llength $short] cases: [join [lrange $short 0 3] {; }]"
    } else {
      append figure " met"
    }
    list INFO $figure
  } else {
    if {[llength $short]} {
      append figure ", short: [join [lrange $short 0 3] {; }]"
    }
    verdict [expr {[llength $sites] > 0 && [llength $short] == 0}] $figure
  }
}
if {$eco} {
  foreach line $site_lines {
    puts "             $line"
  }
}

# KINDS
# Spare gates by kind, and every group with every kind, used gates
# included, since a change in metal only changes no cell.
check kinds {
  set counts [dict create]
  foreach {kind cell} $spare_kinds {
    dict set counts $kind 0
  }
  set lacking 0
  set total 0
  foreach group $groups {
    set present [dict create]
    if {[dict exists $gates $group]} {
      foreach inst [dict get $gates $group] {
        set kind [lindex [spare_name_parts [$inst getName]] 1]
        set cell [dict get $spare_kinds $kind]
        if {[[$inst getMaster] getName] ne $cell} {
          error "[$inst getName] is a [[$inst getMaster] getName], not a $cell"
        }
        dict incr counts $kind
        dict set present $kind 1
        incr total
      }
    }
    if {[dict size $present] != [dict size $counts]} {
      incr lacking
    }
  }
  set figure "$total gates and [dict size $ties] tie cells in [llength $groups] groups\
    ([join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]), $lacking groups lack a kind"
  if {$eco} {
    set figure "used gates included, $figure"
  }
  verdict [expr {$total > 0 && $lacking == 0 && [dict size $ties] == [llength $groups]}] $figure
}

# VERDICT
if {$failures} {
  puts "check: FAIL, $failures items"
  exit 1
}
puts "check: PASS"
