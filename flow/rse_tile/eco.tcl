source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/spares.tcl

# RELEASE 1.2: CONNECT THE SPARE GATES
# The first step of the metal-only change, on the routed database of release
# 1.1 (ECO_BASE, whose final DEF the build has checked against the hash that
# 1.1 recorded). ECO_EDITS lists each changed cone: the base pin that the
# cone now drives and its gates, mapped onto the spare gates' cells from the
# patched RTL's synthesis (scripts/eco_cones.py). For each cone, each gate
# takes the free spare of its cell nearest the cone's registers; its inputs
# leave the group's tie net for the cone's signals and its output gets a new
# net. No cell is added, removed, moved or resized. The nets whose pins
# change go to ECO_CHANGED, with the pins they gain (ECO_BRANCHES) and lose
# (ECO_LOST); they keep their wires for the cut and route steps.
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
source $::env(ECO_EDITS)

proc eco_fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

# Instances by their plain names (the DEF escapes brackets).
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [spare_plain_name $inst] $inst
}

proc eco_instance {name} {
  global instances
  if {![dict exists $instances $name]} {
    eco_fail "no instance $name in the base"
  }
  return [dict get $instances $name]
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[spare_plain_name $inst] has no pin $pin"
  }
  return $iterm
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FREE SPARE GATES
# A spare gate is free while every input is on its group's tie net and its
# output is open.
set free [dict create]
foreach inst [$block getInsts] {
  set name [spare_plain_name $inst]
  set parts [spare_name_parts $name]
  if {![llength $parts] || [lindex $parts 1] eq "tie"} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_g*_low [$net getName]]} {
        set tied 0
      }
    } elseif {$net ne "NULL"} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set free_count 0
dict for {master list} $free {
  incr free_count [llength $list]
}
puts "eco: $free_count free spare gates"

# EDITS
set changed [dict create]
set used {}
set report [open $::env(ECO_REPORT) w]
puts $report "# The spare gates that release 1.2 connects, written by flow/rse_tile/eco.tcl.\n# cone gate cell instance x_um y_um distance_um"
set dbu [$block getDefUnits]

proc eco_changed {net} {
  global changed
  dict set changed [$net getName] $net
}

# Every changed net keeps its old wires here. The pins that a net loses go
# to ECO_LOST, and the cut step takes its wires off them; the pins that a
# net gains go to ECO_BRANCHES, and the route step adds a branch to them.
set lost {}
set gained [dict create]
proc eco_lost {net iterm} {
  global lost
  lappend lost "[$net getName] [spare_plain_name [$iterm getInst]] [[$iterm getMTerm] getName]"
}

foreach {port cut_name cut_pin gates} $eco_cones {
  set cut_inst [eco_instance $cut_name]
  set cut [eco_iterm $cut_inst $cut_pin]
  set id [string trim [regsub -all {[^A-Za-z0-9]+} $port _] _]

  # The cone's place: the centre of its registers and of the cut cell.
  set xs {}
  set ys {}
  foreach gate $gates {
    foreach {pin signal} [lindex $gate 1] {
      if {[lindex $signal 0] eq "leaf"} {
        lassign [eco_centre [eco_instance [lindex $signal 1]]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  lassign [eco_centre $cut_inst] x y
  lappend xs $x
  lappend ys $y
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # The nearest free spare of each gate's cell.
  set chosen {}
  set index 0
  foreach gate $gates {
    set master [lindex $gate 0]
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
      eco_fail "no free spare $master for $port"
    }
    set best {}
    set best_distance {}
    foreach inst [dict get $free $master] {
      lassign [eco_centre $inst] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    lappend chosen $best
    lassign [eco_centre $best] x y
    puts $report [format "%s %d %s %s %.3f %.3f %.2f" $port $index $master [spare_plain_name $best] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}]]
    lappend used [spare_plain_name $best]
    incr index
  }

  # Each gate's output net.
  set outputs {}
  set index 0
  foreach gate $gates inst $chosen {
    set net [odb::dbNet_create $block eco_${id}_g$index]
    lappend outputs $net
    eco_changed $net
    incr index
  }

  # The cut pin leaves its net for the cone's output.
  set old [$cut getNet]
  eco_changed $old
  eco_lost $old $cut
  $cut disconnect

  # Each gate's pins. The spare gates are held untouchable against repair;
  # they are released for the edit and held again after it.
  set index 0
  foreach gate $gates inst $chosen {
    $inst setDoNotTouch 0
    foreach {pin signal} [lindex $gate 1] {
      set iterm [eco_iterm $inst $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        eco_changed $net
        eco_lost $net $iterm
        $net setDoNotTouch 0
        $iterm disconnect
      }
      switch [lindex $signal 0] {
        leaf {
          set leaf [eco_iterm [eco_instance [lindex $signal 1]] [lindex $signal 2]]
          set target [$leaf getNet]
          if {$target eq "NULL"} {
            eco_fail "leaf [lindex $signal 1]/[lindex $signal 2] of $port has no net"
          }
        }
        gate {
          set target [lindex $outputs [lindex $signal 1]]
        }
        self {
          set target [lindex $outputs $index]
        }
        output {
          set target [lindex $outputs $index]
          $cut connect $target
        }
        default {
          eco_fail "unknown signal $signal"
        }
      }
      $iterm connect $target
      eco_changed $target
      dict lappend gained [$target getName] "[spare_plain_name $inst] $pin"
    }
    $inst setDoNotTouch 1
    incr index
  }
}
close $report

# The changed nets, the pins they gained and the pins they lost.
set file [open $::env(ECO_CHANGED) w]
set branches [open $::env(ECO_BRANCHES) w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    eco_fail "net $name has fewer than two pins after the edits"
  }
  if {[dict exists $gained $name]} {
    foreach pin [dict get $gained $name] {
      puts $branches "$name $pin"
    }
  }
  puts $file $name
}
close $branches
close $file
set file [open $::env(ECO_LOST) w]
foreach line $lost {
  puts $file $line
}
close $file
puts "eco: [llength $used] spare gates connected in [expr {[llength $eco_cones] / 4}] cones, [dict size $changed] nets changed, [llength $lost] pins taken off their nets"

# The database and DEF of the edit, before routing.
write_db $build/6_eco_edit.odb
write_def $build/6_eco_edit.def
