# SETTINGS
# BOUNDARY_STEP is tile, views, flat or report, and BOUNDARY_DIR the folder
# of the results. Each timing session writes its figures to STEP.result
# there, and the report step, in plain Tcl, reads them. Setup at SS in func.
set step $::env(BOUNDARY_STEP)
set results $::env(BOUNDARY_DIR)
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
array set class_name {in trunk-to-tile out tile-to-return}

proc fail {message} {
  global step
  puts "tile boundary $step: $message FAIL"
  exit 1
}

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

proc read_result {name} {
  global results
  set handle [open $results/$name.result]
  set result [read $handle]
  close $handle
  return $result
}

proc write_result {result} {
  global results step
  set handle [open $results/$step.result w]
  puts $handle $result
  close $handle
}

if {$step ni {tile views flat report}} {
  fail "unknown step"
}
file mkdir $results
file delete $results/$step.result

# INPUTS
if {$step ne "report"} {
  set platform $::env(PLATFORM_DIR)
  set top_odb $::env(TOP_ODB)
  set top_spef $::env(TOP_SPEF)
  set top_netlist $::env(TOP_NETLIST)
  set top_sdc $::env(TOP_SDC)
  set tile_lib $::env(TILE_LIB)
  set tile_netlist $::env(TILE_NETLIST)
  set tile_spef $::env(TILE_SPEF)
  set tile_sdc $::env(TILE_SDC)
  array set inputs [list \
    tile [list $tile_netlist $tile_spef $tile_sdc] \
    views [list $top_odb $top_spef $top_sdc $tile_lib $results/tile.result] \
    flat [list $top_netlist $top_spef $top_sdc $tile_netlist $tile_spef]]
  foreach file $inputs($step) {
    need $file
  }
}

# The platform's cells at SS. Sequential cells come in RVT and LVT only.
proc read_cell_libraries {} {
  global platform
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_SS_nldm_${date}.lib.gz
    }
  }
  foreach vt {RVT LVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
}

proc read_cell_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Every driver with a load must be annotated.
proc check_annotation {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "parasitic annotation not reported"
  }
  set unannotated 0
  foreach line [split $annotation \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
    }
  }
  if {$unannotated} {
    fail "$unannotated loaded drivers without parasitics"
  }
}

# The mean clock arrival at the clock pins given, midway between early and
# late, as at_mean_arrival in the constraints measures it.
proc mean_arrival {pins what} {
  if {![llength $pins]} {
    fail "no register in $what"
  }
  set sum 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($late + $early) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the flops among the registers given.
proc flop_clock_pins {registers} {
  set pins {}
  foreach cell $registers {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}

# TILE ALONE
# The tile's final netlist and parasitics with its own functional
# constraints: the mean clock arrival at its registers after its clock pin,
# and the port budgets as the timer holds them.
if {$step eq "tile"} {
  read_cell_views
  read_cell_libraries
  read_verilog $tile_netlist
  link_design rse_tile
  read_spef $tile_spef
  set ::clock_tree_built 1
  read_sdc $tile_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $tile_spef
  set_cmd_units -time ps
  check_annotation

  set clock_pins [flop_clock_pins [all_registers -edge_triggered]]
  set insertion [mean_arrival $clock_pins "the tile"]

  # Budgets and reference, read back from the timer's own SDC.
  set written $results/tile.sdc
  write_sdc -no_timestamp -digits 4 $written
  set handle [open $written]
  set lines [split [read $handle] \n]
  close $handle
  set budgets {}
  set reference ""
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> direction value ports]} {
      continue
    }
    if {[string match "* -min *" $line] && ![string match "* -max *" $line]} {
      continue
    }
    regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> reference
    foreach port $ports {
      dict set budgets $port $value
    }
  }
  if {![dict size $budgets]} {
    fail "no port budget in $tile_sdc"
  }
  if {$reference eq ""} {
    fail "the port budgets in $tile_sdc name no reference register"
  }
  set reference_arrival [mean_arrival [get_pins $reference] "the reference $reference"]

  write_result [dict create insertion $insertion registers [llength $clock_pins] budgets $budgets \
    reference $reference reference_arrival $reference_arrival]
  puts [format "tile boundary tile: clock at the tile's registers %.1f ps after its pin, mean of %d; budgets of %d ports from %s" \
    $insertion [llength $clock_pins] [dict size $budgets] $reference]
  exit 0
}

# TOP WITH TIMING VIEWS
# As in the top's sign-off: the final database, the tiles and memories
# timed by their Liberty views, parasitics read before and after the SDC,
# clocks propagated, on-chip variation.
if {$step eq "views"} {
  set tile [read_result tile]
  read_cell_libraries
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $tile_lib
  read_db $top_odb
  read_spef $top_spef
  set ::clock_tree_built 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $top_spef
  set_cmd_units -time ps
  check_annotation

  # A view hides the tile's registers, so their clock is the arrival at the
  # tile's clock pin and the tile's own mean after it.
  foreach name $tiles {
    set pin [get_pins -quiet $name/clk]
    if {$pin eq ""} {
      fail "no clock pin $name/clk"
    }
    set tile_clock($name) [expr {[mean_arrival $pin $name] + [dict get $tile insertion]}]
  }
}

# FLAT TOP
# The top's final netlist with each tile's final netlist and parasitics
# under its instance, as in flat timing. Port delays do not reach these
# paths, so the constraints are read once.
if {$step eq "flat"} {
  set tile [read_result tile]
  read_cell_views
  read_lef $platform/lef/fakeram_256x128.lef
  read_cell_libraries
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_verilog $top_netlist
  read_verilog $tile_netlist
  link_design -hier bowhead_rse
  foreach name $tiles {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
      fail "$name is not linked to the tile's netlist"
    }
  }
  read_spef $top_spef
  foreach name $tiles {
    read_spef -path $name $tile_spef
  }
  set ::clock_tree_built 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $top_spef
  foreach name $tiles {
    read_spef -path $name $tile_spef
  }
  set_cmd_units -time ps
  check_annotation

  foreach name $tiles {
    set tile_registers($name) {}
  }
  foreach cell [all_registers -edge_triggered] {
    if {[regexp {^(u_tile_\d+)/} [get_full_name $cell] -> name] && [info exists tile_registers($name)]} {
      lappend tile_registers($name) $cell
    }
  }
  foreach name $tiles {
    set tile_clock($name) [mean_arrival [flop_clock_pins $tile_registers($name)] $name]
  }
}

# BOUNDARY PATHS
# For each functional pin of each tile and each edge at the pin, the worst
# setup path from the top's registers into the tile, or out of the tile
# into the top's registers. The scan ports are left out: in func scan_en
# holds every chain in its functional path, and shift times them on its
# own clock. The time at the pin is read at the tile's own pin: the pin of
# the view, and in the flat netlist the cells inside the tile on the net of
# the port (its input or output buffer), so that there the whole wire
# across the edge counts to the top. The top's share is the latest arrival
# at the pin after the mean clock arrival at the tile's registers on the
# way in, and on the way out the period and that arrival less the earliest
# required time at the pin. Arrival and required time are the timer's at
# the pin, which must give the same worst slack as the path, or other paths
# would be in the figures.
if {$step in {views flat}} {
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    fail "no clock clk in $top_sdc"
  }
  set period [get_property $clock period]
  set budgets [dict get $tile budgets]

  set top_registers {}
  foreach cell [all_registers -edge_triggered] {
    if {![string match u_tile_*/* [get_full_name $cell]]} {
      lappend top_registers $cell
    }
  }
  set top_clock_pins [flop_clock_pins $top_registers]
  if {![llength $top_clock_pins]} {
    fail "no register of the top found"
  }
  set top_registers [get_cells -of_objects $top_clock_pins]

  set result [dict create period $period]
  set details [open $results/${step}_paths.txt w]
  foreach class {in out} {
    set direction [expr {$class eq "in" ? "input" : "output"}]
    foreach name $tiles {
      set timed {}
      set worst {}
      set largest {}
      foreach pin [get_pins $name/* -filter "direction == $direction"] {
        set port [string range [get_full_name $pin] [string length $name/] end]
        if {$port eq "clk" || [string match scan_* $port]} {
          continue
        }
        if {![dict exists $budgets $port]} {
          fail "the tile's constraints give $port no budget"
        }
        set budget [dict get $budgets $port]
        if {$step eq "views"} {
          set inner $pin
        } else {
          set inner [get_pins -quiet -of_objects [get_nets -quiet $name/$port] -filter "direction == $direction"]
          if {![llength $inner]} {
            fail "no cell inside $name on the net of its port $port"
          }
        }
        foreach edge {rise fall} {
          if {$class eq "in"} {
            set found [find_timing_paths -path_delay max -from $top_clock_pins -${edge}_through $pin -group_path_count 1]
          } else {
            set found [find_timing_paths -path_delay max -${edge}_through $pin -to $top_registers -group_path_count 1]
          }
          if {![llength $found]} {
            continue
          }
          set path [lindex $found 0]
          set slack [get_property $path slack]
          set times {}
          set slacks {}
          foreach point $inner {
            lappend times [get_property $point [expr {$class eq "in" ? "arrival" : "required"}]_max_$edge]
            lappend slacks [get_property $point slack_max_$edge]
          }
          foreach value [concat $times $slacks] {
            if {![string is double -strict $value]} {
              fail "no $edge time at the pin $port of $name"
            }
          }
          if {abs([tcl::mathfunc::min {*}$slacks] - $slack) > 0.01} {
            fail [format "the pin %s of %s (%s) has a worst slack of %.3f ps, its worst path from the class %.3f ps" \
              $port $name $edge [tcl::mathfunc::min {*}$slacks] $slack]
          }
          if {$class eq "in"} {
            set share [expr {[tcl::mathfunc::max {*}$times] - $tile_clock($name)}]
          } else {
            set share [expr {$period + $tile_clock($name) - [tcl::mathfunc::min {*}$times]}]
          }
          dict set timed $port 1
          set start [get_full_name [get_property $path startpoint]]
          set end [get_full_name [get_property $path endpoint]]
          if {$worst eq "" || $slack < [dict get $worst slack]} {
            set worst [dict create slack $slack pin $port edge $edge start $start end $end]
          }
          if {$largest eq "" || $share - $budget > [dict get $largest share] - [dict get $largest budget]} {
            set largest [dict create share $share budget $budget pin $port edge $edge]
          }
        }
      }
      if {![dict size $timed]} {
        fail "no timed path for $class_name($class) at $name"
      }
      dict set result $class $name [dict create clock $tile_clock($name) slack [dict get $worst slack] \
        slack_pin [dict get $worst pin] start [dict get $worst start] end [dict get $worst end] \
        share [dict get $largest share] budget [dict get $largest budget] share_pin [dict get $largest pin] \
        pins [dict size $timed]]
      puts $details [format "%s %s: worst slack %.1f ps at %s (%s), %s -> %s; largest share %.1f ps at %s (%s)" \
        $class_name($class) $name [dict get $worst slack] [dict get $worst pin] [dict get $worst edge] \
        [dict get $worst start] [dict get $worst end] [dict get $largest share] [dict get $largest pin] [dict get $largest edge]]
      set through [list -[dict get $worst edge]_through [get_pins $name/[dict get $worst pin]]]
      if {$class eq "in"} {
        set through [concat [list -from $top_clock_pins] $through]
      } else {
        lappend through -to $top_registers
      }
      with_output_to_variable text {
        report_checks -path_delay max {*}$through -format full_clock_expanded -fields {input_pin} -digits 2
      }
      puts $details $text
    }
  }
  close $details

  write_result $result
  foreach class {in out} {
    set slack {}
    set margin {}
    dict for {name entry} [dict get $result $class] {
      if {$slack eq "" || [dict get $entry slack] < $slack} {
        set slack [dict get $entry slack]
      }
      set over [expr {[dict get $entry share] - [dict get $entry budget]}]
      if {$margin eq "" || $over > [lindex $margin 0]} {
        set margin [list $over [dict get $entry share] [dict get $entry budget]]
      }
    }
    puts [format "tile boundary %s %s: worst slack %.1f ps, top's share at most %.1f ps of %.1f ps" \
      $step $class_name($class) $slack [lindex $margin 1] [lindex $margin 2]]
  }
  exit 0
}

# REPORT
# A class fails on a negative slack, on a share over the tile's budget in
# either session, and on any figure that a session did not measure.
set measured {}
foreach name {tile views flat} {
  if {[file isfile $results/$name.result]} {
    dict set measured $name [read_result $name]
  }
}
set period ""
foreach name {views flat} {
  if {[dict exists $measured $name]} {
    set period [dict get $measured $name period]
  }
}

set report [open $results/report.txt w]
puts $report "Tile boundary at SS in func[expr {$period ne "" ? [format ", clock period %.1f ps" $period] : ""}]"
puts $report ""
puts $report "Setup paths from the top's registers into the functional inputs of each tile"
puts $report "(trunk to tile) and from its functional outputs into the top's registers (tile"
puts $report "to return). The scan ports are left out, since func holds scan_en at 0. The"
puts $report "tiles are timed by their Liberty views (views) and flat with their netlists"
puts $report "and parasitics (flat). The clock column is the mean clock arrival at the"
puts $report "tile's registers, which with views is the arrival at the tile's clock pin plus"
puts $report "the tile's own mean. The top's share is the latest arrival at the tile's pin"
puts $report "after that time on the way in, and on the way out that time plus the period"
puts $report "less the earliest required time at the pin. In the flat session the pin is"
puts $report "read at the tile's input or output buffer, so the wire across the edge counts"
puts $report "to the top. Each share is the largest of the tile's pins, against that pin's"
puts $report "budget in the tile's constraints. Times in ps."
puts $report ""
if {[dict exists $measured tile]} {
  set tile [dict get $measured tile]
  puts $report [format "Tile alone: the clock reaches its %d registers %.1f ps after its pin, on average." \
    [dict get $tile registers] [dict get $tile insertion]]
  puts $report [format "Its budgets count from %s, at %.1f ps." [dict get $tile reference] [dict get $tile reference_arrival]]
} else {
  puts $report "Tile alone: not measured."
}

set verdicts {}
foreach class {in out} {
  puts $report ""
  puts $report [expr {$class eq "in" ? "Trunk to tile" : "Tile to return"}]
  puts $report [format "%-9s  %12s %8s %8s %8s  %12s %8s %8s %8s" "" "views clock" slack share budget \
    "flat clock" slack share budget]
  foreach name $tiles {
    set row [format "%-9s" $name]
    foreach session {views flat} {
      if {[dict exists $measured $session $class $name]} {
        set entry [dict get $measured $session $class $name]
        append row [format "  %12.1f %8.1f %8.1f %8.1f" [dict get $entry clock] [dict get $entry slack] \
          [dict get $entry share] [dict get $entry budget]]
      } else {
        append row [format "  %-39s" "not measured"]
      }
    }
    puts $report $row
  }

  # Worst slack and largest share over the tiles.
  set problems {}
  set summary {}
  foreach session {views flat} {
    if {![dict exists $measured $session $class]} {
      lappend problems "not measured in $session"
      continue
    }
    set worst ""
    set largest ""
    dict for {name entry} [dict get $measured $session $class] {
      if {$worst eq "" || [dict get $entry slack] < [dict get $worst slack]} {
        set worst [dict merge $entry [list tile $name]]
      }
      if {$largest eq "" || [dict get $entry share] - [dict get $entry budget] > [dict get $largest share] - [dict get $largest budget]} {
        set largest [dict merge $entry [list tile $name]]
      }
    }
    puts $report [format "%s: worst slack %.1f ps, %s -> %s" $session [dict get $worst slack] \
      [dict get $worst start] [dict get $worst end]]
    puts $report [format "%s: largest share %.1f ps of %.1f ps, %s at %s" $session [dict get $largest share] \
      [dict get $largest budget] [dict get $largest tile] [dict get $largest share_pin]]
    lappend summary [format "%s worst slack %.1f ps, share %.1f ps of %.1f ps;" $session [dict get $worst slack] \
      [dict get $largest share] [dict get $largest budget]]
    if {[dict get $worst slack] < 0} {
      lappend problems [format "negative slack in %s" $session]
    }
    if {[dict get $largest share] > [dict get $largest budget]} {
      lappend problems [format "share %.1f ps over the budget of %.1f ps in %s" \
        [dict get $largest share] [dict get $largest budget] $session]
    }
  }
  if {[llength $problems]} {
    lappend summary "[join $problems {, }] FAIL"
  } else {
    lappend summary PASS
  }
  lappend verdicts "tile boundary $class_name($class): [join $summary { }]"
}
puts $report ""
foreach line $verdicts {
  puts $report $line
}
close $report

foreach line $verdicts {
  puts $line
}
puts "  report: $results/report.txt"
exit [expr {[llength [lsearch -all $verdicts "* FAIL"]] ? 1 : 0}]
