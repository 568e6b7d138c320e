# LIMIT SEARCH AND BUFFERS
# Shared by the route stage, which runs them on the global routes before
# detailed routing, and by the ECO stage, which runs them on the extracted
# wires of the routed database.

# SEARCH
# Pins over 90% of their slew, capacitance or fanout limit (Liberty's and the
# SDC's) on the session's parasitics: sign-off read slews up to 5% above the
# flow's. The scan enable tree carries no slew in func, where scan_en is
# held, but sign-off judges its nets all the same, so the search lifts the
# hold. Every pin's row is read, not only the violators', and a section that
# is missing or a row that cannot be read stops the stage.
proc find_iterm {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set pin [string range $name [expr {$split + 1}] end]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $pin]
    }
  }
  error "eco: no pin $name"
}

proc find_pin_net {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no port $name"
    }
    return [$bterm getNet]
  }
  return [[find_iterm $name] getNet]
}

proc nets_near_limits {report {fraction 0.9}} {
  global build
  set all $build/eco_limits_all.txt
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 10000000 -digits 2 > $all
  set_case_analysis 0 [get_ports scan_en]
  set file [open $all]
  set text [read $file]
  close $file
  file delete $all
  set nets [dict create]
  set out [open $report w]
  set section ""
  set sections {}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} {
      lappend sections $section
      continue
    }
    if {$section eq "" || [regexp {^(Pin\s|-+$|\s*$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit value slack]} {
      error "eco: unread line in the limit report: $line"
    }
    if {$value > $fraction * $limit} {
      puts $out [format "%-12s %-60s limit %10.2f value %10.2f (%.0f%%)" $section $name $limit $value [expr {100.0 * $value / $limit}]]
      set net [find_pin_net $name]
      dict set nets [$net getName] $net
    }
  }
  close $out
  foreach wanted {slew capacitance} {
    if {[lsearch $sections $wanted] < 0} {
      error "eco: the limit report has no max $wanted section"
    }
  }
  return [dict values $nets]
}

# BUFFERS
# Each net found gets BUFx4 cells. A net with one load gets one halfway to
# it. A net with up to eight loads gets one beside its driver: placed halfway
# to the middle of several loads, such buffers left more pins over the limit
# in sign-off, a clock gate's scan enable among them. A net with more loads
# has them cut in two by the median of the longer side of their box until at
# most eight remain in a group, and each group gets a buffer at its middle.
# The repair commands would instead rebuffer some 5,000 nets of the top that
# break no limit, most of them for the edges of wires over the tiles.
proc load_groups {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$middle - 1}]]] [load_groups [lrange $sorted $middle end]]]
}

proc buffer_nets {nets prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach net $nets {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $x $y $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $point
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      error "buffers: net [$net getName] has no driving pin or no load"
    }
    lassign $driver x y
    if {[llength $loads] == 1} {
      set x [expr {($x + [lindex $loads 0 0]) / 2.0}]
      set y [expr {($y + [lindex $loads 0 1]) / 2.0}]
    }
    if {[llength $loads] <= 8} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_$index
      incr index
      continue
    }
    foreach group [load_groups $loads] {
      set x 0.0
      set y 0.0
      set pins {}
      foreach load $group {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
        set iterm [lindex $load 2]
        lappend pins [sta::db_to_sta_pin $iterm]
      }
      set x [expr {$x / [llength $group] / double($dbu)}]
      set y [expr {$y / [llength $group] / double($dbu)}]
      insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_$index
      incr index
    }
  }
  return $index
}
