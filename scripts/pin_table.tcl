# SETTINGS
lassign $argv def output
if {$def eq "" || $output eq ""} {
  puts "usage: pin_table.tcl DEF OUTPUT"
  exit 1
}
set generator scripts/pin_table.tcl

proc fail {message} {
  puts "pin table: $message FAIL"
  exit 1
}

if {![file exists $def] || ![file size $def]} {
  fail "missing or empty $def"
}

# DEF
# Read the units, the die, the blockages, the pins and the supply stripes.
# A line in the pin section that is not understood stops the script, so
# that no pin is left out of the table without notice.
set units 0
set die {}
set placement_blockages {}
set pins {}
set pin_shapes {}
set stripes {}
set section ""
set pin ""
set channel [open $def]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$section eq "COMPONENTS"} {
    if {[string match "END COMPONENTS*" $line]} {
      set section ""
    }
    continue
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA (.*);} $line -> points]} {
    set numbers [regexp -all -inline -- {-?\d+} $points]
    if {[llength $numbers] != 4} {
      fail "DIEAREA is not a rectangle: $line"
    }
    set die $numbers
    continue
  }
  if {[regexp {^(PINS|BLOCKAGES|SPECIALNETS|NETS|COMPONENTS) } $line -> name]} {
    set section $name
    continue
  }
  if {[regexp {^END (PINS|BLOCKAGES|SPECIALNETS)} $line -> name]} {
    set section ""
    if {$name eq "SPECIALNETS"} {
      break
    }
    continue
  }
  switch -- $section {
    BLOCKAGES {
      if {[regexp {^- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        lappend placement_blockages [list $x1 $y1 $x2 $y2]
      }
    }
    PINS {
      if {[regexp {^- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE (\S+)} $line -> pin direction use]} {
        dict set pins $pin direction $direction
        dict set pins $pin use $use
      } elseif {$line eq "+ PORT"} {
      } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x1 y1 x2 y2]} {
        dict lappend pin_shapes $pin [list $layer $x1 $y1 $x2 $y2]
      } elseif {[regexp {^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> status x y orient]} {
        if {$orient ne "N"} {
          fail "pin $pin has orientation $orient, which this script does not turn"
        }
        dict set pins $pin origin [list $x $y]
      } else {
        fail "pin section line not understood: $line"
      }
    }
    SPECIALNETS {
      if {[regexp {^- (\S+)} $line -> net]} {
        continue
      }
      if {[regexp {^(?:\+ ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer width x1 y1 x2 y2]} {
        if {$width > 0} {
          lappend stripes [list $net $layer $width $x1 $y1 $x2 $y2]
        }
      }
    }
  }
}
close $channel

if {$units <= 0} {
  fail "no UNITS DISTANCE MICRONS in $def"
}
if {[llength $die] != 4} {
  fail "no DIEAREA in $def"
}
if {![dict size $pins]} {
  fail "no pins in $def"
}
lassign $die die_x1 die_y1 die_x2 die_y2

# NOTCH
# The notch is the placement blockage that holds the die's north-east
# corner.
set notch {}
foreach box $placement_blockages {
  lassign $box x1 y1 x2 y2
  if {$x2 == $die_x2 && $y2 == $die_y2 && $x1 > $die_x1 && $y1 > $die_y1} {
    set notch $box
  }
}
if {$notch eq ""} {
  fail "no placement blockage holds the die's north-east corner"
}
lassign $notch corner_x corner_y

proc um {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

proc trim_um {value} {
  set text [um $value]
  regsub {0+$} $text {} text
  regsub {\.$} $text {} text
  return $text
}

# PIN EDGES
# Each signal pin lies on one edge of the L, which gives its side and its
# place along that edge.
set signal_pins {}
set supply_pins {}
foreach name [dict keys $pins] {
  if {![dict exists $pins $name origin]} {
    fail "pin $name has no placement"
  }
  lassign [dict get $pins $name origin] x y
  set boxes {}
  if {![dict exists $pin_shapes $name]} {
    fail "pin $name has no shape"
  }
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  if {[dict get $pins $name use] in {POWER GROUND}} {
    dict set supply_pins $name $boxes
    continue
  }
  if {[llength $boxes] != 1} {
    fail "signal pin $name has [llength $boxes] shapes"
  }
  lassign [lindex $boxes 0] layer x1 y1 x2 y2
  if {$x1 == $die_x1} {
    set edge west
    set place [expr {($y1 + $y2) / 2}]
  } elseif {$y1 == $die_y1} {
    set edge south
    set place [expr {($x1 + $x2) / 2}]
  } elseif {$x2 == $die_x2 && $y2 <= $corner_y} {
    set edge east
    set place [expr {($y1 + $y2) / 2}]
  } elseif {$y2 == $die_y2 && $x2 <= $corner_x} {
    set edge north
    set place [expr {($x1 + $x2) / 2}]
  } elseif {$y2 == $corner_y && $x1 >= $corner_x} {
    set edge "notch bottom edge"
    set place [expr {($x1 + $x2) / 2}]
  } elseif {$x1 == $corner_x && $y1 >= $corner_y} {
    set edge "notch west edge"
    set place [expr {($y1 + $y2) / 2}]
  } else {
    fail "pin $name at ([um $x1], [um $y1]) lies on no edge of the outline"
  }
  set bus $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  lappend signal_pins [list $edge $place $bus $bit $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}] [dict get $pins $name direction]]
}

# RUNS
# Neighbouring pins of one port along one edge make one row.
set edge_order {west south east north {notch bottom edge} {notch west edge}}
set rows {}
set shapes {}
foreach edge $edge_order {
  set on_edge [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $signal_pins $edge]]
  set run {}
  foreach pin $on_edge {
    lassign $pin - place bus bit layer width height direction
    set along [expr {$edge in {west east {notch west edge}} ? $height : $width}]
    set across [expr {$edge in {west east {notch west edge}} ? $width : $height}]
    dict incr shapes [list $edge $layer [trim_um $along] [trim_um $across]]
    if {[llength $run] && [lindex $run 0 2] eq $bus} {
      lappend run $pin
      continue
    }
    if {[llength $run]} {
      lappend rows $run
    }
    set run [list $pin]
  }
  if {[llength $run]} {
    lappend rows $run
  }
}

# SUPPLY STRAPS
# The stripes of each supply net on M8 and M9: width, count, pitch of their
# centres and the spans they cover.
proc strap_rows {stripes net layer} {
  set centres {}
  set spans {}
  set width ""
  foreach stripe [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $stripes $layer] $net] {
    lassign $stripe - - stripe_width x1 y1 x2 y2
    if {$width ne "" && $stripe_width != $width} {
      fail "$net stripes on $layer differ in width"
    }
    set width $stripe_width
    if {$x1 == $x2} {
      lappend centres $x1
      dict lappend spans [list y $y1 $y2] $x1
    } elseif {$y1 == $y2} {
      lappend centres $y1
      dict lappend spans [list x $x1 $x2] $y1
    } else {
      fail "$net stripe on $layer is not straight"
    }
  }
  if {![llength $centres]} {
    return {}
  }
  set centres [lsort -integer -unique $centres]
  set steps {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    lappend steps [expr {$b - $a}]
  }
  set steps [lsort -integer -unique $steps]
  set result {}
  foreach key [dict keys $spans] {
    lassign $key axis from to
    set at [lsort -integer [dict get $spans $key]]
    set direction [expr {$axis eq "y" ? "vertical" : "horizontal"}]
    set place [expr {$axis eq "y" ? "x" : "y"}]
    lappend result [list $net $layer $direction $width $steps [llength $at] "$place [um [lindex $at 0]] to [um [lindex $at end]]" "$axis [um $from] to [um $to]" [lindex $at 0]]
  }
  return [lsort -integer -index end $result]
}

set strap_table {}
foreach layer {M8 M9} {
  foreach net [lsort [dict keys $supply_pins]] {
    lappend strap_table {*}[strap_rows $stripes $net $layer]
  }
}
if {![llength $strap_table]} {
  fail "no supply stripes on M8 or M9"
}

# OUTPUT
set sum [lindex [exec sha256sum $def] 0]
set text {}
lappend text ".. Generated file, written again by make integration-pins; do not edit it by hand."
lappend text ""
lappend text "Bowhead-RSE pins"
lappend text "================"
lappend text ""
lappend text "Generated by ``$generator`` from ``$def`` (sha256"
lappend text "``$sum``)."
lappend text "Pins and supply straps of ``bowhead_rse`` as its final layout places them,"
lappend text "in um from the lower-left corner of the block in R0. The outline is the box"
lappend text "[trim_um [expr {$die_x2 - $die_x1}]] x [trim_um [expr {$die_y2 - $die_y1}]] um less its north-east notch, from"
lappend text "([trim_um $corner_x], [trim_um $corner_y]) to the box's corner."
lappend text "A west-edge pin's place is the y of its centre and a notch pin's the x of"
lappend text "its centre. Bits are listed from the first pin of the run to the last."
lappend text ""
lappend text "Signal pins"
lappend text "-----------"
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - edge"
lappend text "     - port"
lappend text "     - bits"
lappend text "     - direction"
lappend text "     - layers"
lappend text "     - first pin at"
lappend text "     - last pin at"
foreach run $rows {
  set first [lindex $run 0]
  set last [lindex $run end]
  set layers [lsort -unique [lmap pin $run {lindex $pin 4}]]
  set bits [expr {[lindex $first 3] eq "" ? "1" : "[lindex $first 3] to [lindex $last 3]"}]
  if {[llength $run] == 1 && [lindex $first 3] ne ""} {
    set bits [lindex $first 3]
  }
  lappend text "   * - [lindex $first 0]"
  lappend text "     - ``[lindex $first 2]``"
  lappend text "     - $bits"
  lappend text "     - [string tolower [lindex $first 7]]"
  lappend text "     - [join $layers {, }]"
  lappend text "     - [um [lindex $first 1]]"
  lappend text "     - [um [lindex $last 1]]"
}
lappend text ""
lappend text "Pin shapes, along the edge by into the block:"
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - edge"
lappend text "     - layer"
lappend text "     - pins"
lappend text "     - size (um)"
foreach key [lsort [dict keys $shapes]] {
  lassign $key edge layer along across
  lappend text "   * - $edge"
  lappend text "     - $layer"
  lappend text "     - [dict get $shapes $key]"
  lappend text "     - $along x $across"
}
lappend text ""
lappend text "Supply pins and straps"
lappend text "----------------------"
lappend text ""
set supply_layers {}
dict for {name boxes} $supply_pins {
  lappend supply_layers {*}[lmap box $boxes {lindex $box 0}]
  lappend text "``$name`` has [llength $boxes] pin shapes on [join [lsort -unique [lmap box $boxes {lindex $box 0}]] {, }]."
}
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - net"
lappend text "     - layer"
lappend text "     - direction"
lappend text "     - width"
lappend text "     - pitch"
lappend text "     - straps"
lappend text "     - centres"
lappend text "     - span"
foreach row $strap_table {
  lassign $row net layer direction width steps count centres span
  lappend text "   * - ``$net``"
  lappend text "     - $layer"
  lappend text "     - $direction"
  lappend text "     - [um $width]"
  lappend text "     - [join [lmap step $steps {um $step}] {, }]"
  lappend text "     - $count"
  lappend text "     - $centres"
  lappend text "     - $span"
}

set channel [open $output w]
puts $channel [join $text \n]
close $channel
puts "pin table: [llength $signal_pins] signal pins in [llength $rows] rows, [dict size $supply_pins] supply nets, [llength $strap_table] strap rows, written to $output"
