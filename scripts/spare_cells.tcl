# SETTINGS
# After a metal-only change, USED names the list of spare gates that it
# connected, in the form that scripts/check_spares.tcl reads, and the gates
# in use go to USED_OUTPUT instead of OUTPUT.
lassign $argv level def output used_list used_output
if {$level eq "" || $def eq "" || $output eq "" || [llength $argv] ni {3 5}} {
  puts "usage: spare_cells.tcl LEVEL DEF OUTPUT \[USED USED_OUTPUT\]"
  exit 1
}
set eco [expr {[llength $argv] == 5}]
set generator scripts/spare_cells.tcl
set kinds {nand2 nand4 nor2 nor4 inv aoi21 oai21 aoi22 oai22 xor2 buf tie}

proc fail {message} {
  global level
  puts "spare cells $level: $message FAIL"
  exit 1
}

if {![file isfile $def] || ![file size $def]} {
  fail "missing or empty $def"
}

# USED LIST
# After the comment lines, one line a gate: cone, gate index, cell,
# instance, x, y and distance. An empty list means no spare is in use.
set used {}
if {$eco} {
  if {![file isfile $used_list]} {
    fail "missing used list $used_list"
  }
  set channel [open $used_list]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 7} {
      fail "line of $used_list not understood: $line"
    }
    set name [lindex $fields 3]
    if {[dict exists $used $name]} {
      fail "$name listed twice in $used_list"
    }
    dict set used $name [lindex $fields 2]
  }
  close $channel
}

# DEF
# Every component statement whose name starts with spare_g must follow the
# naming of the spare groups and be placed. A statement may run over several
# lines up to its semicolon.
set units 0
set spares {}
set section ""
set statement ""
set channel [open $def]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$section eq ""} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^COMPONENTS \d+ ;} $line]} {
      set section COMPONENTS
    }
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    set section done
    break
  }
  append statement " " $line
  if {[string index $line end] ne ";"} {
    continue
  }
  set text [string trim $statement]
  set statement ""
  if {![regexp {^- (\S+) (\S+)} $text -> name master]} {
    fail "component statement not understood: $text"
  }
  if {![string match spare_g* $name]} {
    continue
  }
  if {[regexp {^spare_g(\d\d)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} {
    if {$kind ni $kinds || $kind eq "tie"} {
      fail "$name is of no spare kind"
    }
  } elseif {[regexp {^spare_g(\d\d)_tie$} $name -> group]} {
    set kind tie
    set index 0
  } else {
    fail "$name does not follow the spare cell names"
  }
  if {![regexp {\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $text -> x y orientation]} {
    fail "$name is not placed"
  }
  lappend spares [list $group [lsearch -exact $kinds $kind] [scan $index %d] $kind $name $master $x $y $orientation]
}
if {$section ne "done"} {
  fail "no complete COMPONENTS section in $def"
}

# The net on each spare gate's output. Every spare gate's output pin is Y,
# and a free gate's output is on no net. Only the connection part of a net
# statement names a pin in parentheses, so its routing is passed over.
set outputs [dict create]
if {$eco} {
  set net ""
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^\s*NETS \d+ ;} $line]
      continue
    }
    if {[regexp {^\s*END NETS} $line]} {
      set inside 2
      break
    }
    regexp {^\s*- (\S+)} $line -> net
    if {[string first spare_g $line] >= 0} {
      foreach {match name} [regexp -all -inline {\(\s*(spare_g\d\d_[a-z0-9]+_\d+)\s+Y\s*\)} $line] {
        dict set outputs $name [string map {\\ {}} $net]
      }
    }
  }
  if {$inside != 2} {
    fail "no complete NETS section in $def"
  }
}
close $channel
if {$units <= 0} {
  fail "no UNITS DISTANCE MICRONS in $def"
}

# GROUPS
# Each group's gate inputs are tied low by its own tie cell.
set ties {}
set gates {}
foreach spare $spares {
  lassign $spare group order index kind name
  if {$kind eq "tie"} {
    dict incr ties $group
  } else {
    dict incr gates $group
  }
}
foreach group [dict keys $gates] {
  if {![dict exists $ties $group]} {
    fail "group $group has no tie cell spare_g${group}_tie"
  }
}
foreach group [dict keys $ties] {
  if {![dict exists $gates $group]} {
    fail "group $group has a tie cell and no gate"
  }
}

# GATES IN USE
# Each gate of the used list is a spare gate of the DEF, of the listed cell,
# with its output on a net; every spare gate whose output is on a net is
# listed.
if {$eco} {
  set found [dict create]
  foreach spare $spares {
    lassign $spare group order index kind name master
    if {$kind eq "tie"} {
      continue
    }
    dict set found $name 1
    if {[dict exists $used $name]} {
      if {$master ne [dict get $used $name]} {
        fail "$name is a $master, listed as [dict get $used $name]"
      }
      if {![dict exists $outputs $name]} {
        fail "$name is listed as used and its output is open"
      }
    } elseif {[dict exists $outputs $name]} {
      fail "$name drives [dict get $outputs $name] and is not in $used_list"
    }
  }
  dict for {name cell} $used {
    if {![dict exists $found $name]} {
      fail "$name of $used_list is no spare gate of $def"
    }
  }
}

# LIST
# One row a cell, by group, kind in the order of the kinds above and index.
# The origin is the placed cell's lower-left corner. Gates in use go to the
# second list, with the net that each drives.
set digits [expr {int(ceil(log10($units)))}]
set counts {}
set used_counts {}
foreach kind $kinds {
  dict set counts $kind 0
  dict set used_counts $kind 0
}
set rows {}
set used_rows {}
foreach spare [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $spares]]] {
  lassign $spare group order index kind name master x y orientation
  set row [format "%-6s %-22s %-22s %10.*f %10.*f %-11s" $kind $name $master \
    $digits [expr {double($x) / $units}] $digits [expr {double($y) / $units}] $orientation]
  if {[dict exists $used $name]} {
    dict incr used_counts $kind
    lappend used_rows [format "%s %-5s %s" $row $group [dict get $outputs $name]]
  } else {
    dict incr counts $kind
    lappend rows "$row $group"
  }
}
set summary [join [lmap kind $kinds {format "%s %d" $kind [dict get $counts $kind]}] ", "]
set hash [lindex [exec sha256sum $def] 0]

file mkdir [file dirname $output]
set out [open $output w]
puts $out "# Spare cells of $level, generated by $generator from its final DEF (sha256 $hash)."
if {$eco} {
  puts $out "# [llength $rows] free cells in [dict size $ties] groups: $summary."
  puts $out "# The [llength $used_rows] gates in use are listed in [file tail $used_output], not here."
} else {
  puts $out "# [llength $rows] cells in [dict size $ties] groups: $summary."
}
puts $out "# x and y are each cell's lower-left corner in um, in the coordinates of $level."
puts $out [format "# %-4s %-22s %-22s %10s %10s %-11s %s" kind instance master x y orientation group]
foreach row $rows {
  puts $out $row
}
close $out
puts "spare cells $level: [llength $rows] cells in [dict size $ties] groups ($summary), $output"
if {!$eco} {
  exit 0
}

set used_summary [join [lmap kind $kinds {
  if {![dict get $used_counts $kind]} continue
  format "%s %d" $kind [dict get $used_counts $kind]
}] ", "]
if {$used_summary eq ""} {
  set used_summary none
}
file mkdir [file dirname $used_output]
set out [open $used_output w]
puts $out "# Spare gates of $level in use, generated by $generator from its final DEF (sha256 $hash)"
puts $out "# and [file tail $used_list]."
puts $out "# [llength $used_rows] gates: $used_summary."
puts $out "# x and y are each cell's lower-left corner in um, in the coordinates of $level; net is the net its output drives."
puts $out [format "# %-4s %-22s %-22s %10s %10s %-11s %-5s %s" kind instance master x y orientation group net]
foreach row $used_rows {
  puts $out $row
}
close $out
puts "spare cells $level: [llength $used_rows] gates in use ($used_summary), $used_output"
