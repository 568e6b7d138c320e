# SETTINGS
# BOUNDARY_STEP is tile, views, flat or report. A timing session times one
# mode (BOUNDARY_MODE, func or shift) at one corner (BOUNDARY_CORNER, SS for
# setup or FF for hold) and writes its figures to STEP_MODE_CORNER.result in
# BOUNDARY_DIR. The report step, in plain Tcl, reads them all.
set step $::env(BOUNDARY_STEP)
set results $::env(BOUNDARY_DIR)
set grade [expr {[info exists ::env(BOUNDARY_GRADE)] ? $::env(BOUNDARY_GRADE) : "-"}]
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set corners {SS FF}
array set check {SS max FF min}

# PORT GROUPS
# A tile pin belongs to the first group whose pattern it matches. Each group
# has a budget of its own in the tile's constraints and is judged in one
# mode.
set groups {
  ray_control {ray_valid_next ray_valid ray_first ray_last}
  ray_phasor {ray_phasor*}
  ray_rx_gain {ray_rx_gain*}
  ray_tx_gain {ray_tx_gain*}
  lane_en {lane_en*}
  rst {rst}
  tap_word {tap_word*}
  tap_valid {tap_valid}
  scan_en {scan_en}
  scan_in {scan_in*}
  scan_out {scan_out*}
}
array set mode_groups {
  func {ray_control ray_phasor ray_rx_gain ray_tx_gain lane_en rst tap_word tap_valid}
  shift {scan_en scan_in scan_out}
}

# Least share margin and need margin, in ps.
set least_margin 20.0

proc group_of {port} {
  global groups
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

proc fail {message} {
  global grade label
  puts "tile boundary $grade $label: $message FAIL"
  exit 1
}

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

# A timer figure that is a number and not infinite.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

proc write_result {name result} {
  global results
  set handle [open $results/$name.result w]
  puts $handle $result
  close $handle
}

if {$step ni {tile views flat report}} {
  set label $step
  fail "unknown step"
}
file mkdir $results

# SESSION INPUTS
if {$step ne "report"} {
  set mode $::env(BOUNDARY_MODE)
  set corner $::env(BOUNDARY_CORNER)
  set session ${step}_${mode}_$corner
  set label $session
  if {$mode ni [array names mode_groups] || $corner ni $corners} {
    fail "unknown mode or corner"
  }
  file delete $results/$session.result
  set path_delay $check($corner)
  set platform $::env(PLATFORM_DIR)
  array set inputs {
    tile {TILE_NETLIST TILE_SPEF TILE_SDC}
    views {TOP_ODB TOP_SPEF TOP_SDC TILE_LIB}
    flat {TOP_NETLIST TOP_SPEF TOP_SDC TILE_NETLIST TILE_SPEF}
  }
  foreach name $inputs($step) {
    if {![info exists ::env($name)]} {
      fail "$name not given"
    }
    need $::env($name)
    set [string tolower $name] $::env($name)
  }
}

# The platform's cells at the session's corner. Sequential cells come in RVT
# and LVT only.
proc read_cell_libraries {} {
  global platform corner
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${corner}_nldm_${date}.lib.gz
    }
  }
  foreach vt {RVT LVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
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
    if {![finite $late] || ![finite $early]} {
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

# The clock, its uncertainties and the port delays as the timer holds them,
# from its own SDC: {period setup hold ports {PORT {max D min D}} reference}.
proc written_constraints {file} {
  write_sdc -no_timestamp -digits 4 $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set found [dict create ports {} reference ""]
  foreach line $lines {
    if {[regexp {^create_clock\s.*-period\s+([0-9.]+)\s.*\{clk\}} $line -> period]} {
      dict set found period $period
    }
    if {[regexp {^set_clock_uncertainty\s+(-setup\s+|-hold\s+)?([0-9.]+)\s} $line -> which value]} {
      foreach kind {setup hold} {
        if {[string trim $which] in [list "" -$kind]} {
          dict set found $kind $value
        }
      }
    }
    if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> direction value ports]} {
      continue
    }
    if {[regexp {\s-(rise|fall)\s} $line]} {
      fail "a port delay for one edge only, which the check does not read: $line"
    }
    regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> reference
    if {[info exists reference]} {
      dict set found reference $reference
    }
    set kinds {}
    if {![string match "* -min *" $line]} {
      lappend kinds max
    }
    if {![string match "* -max *" $line]} {
      lappend kinds min
    }
    foreach port $ports {
      foreach kind $kinds {
        dict set found ports $port $kind $value
      }
    }
  }
  foreach key {period setup hold} {
    if {![dict exists $found $key]} {
      fail "no clock $key for clk in $file"
    }
  }
  return $found
}

# The timer's figures at the pins given (a tile's pin, or in the flat
# netlist its cells on the port's net): the binding time, the edge and pin
# at which it binds and the worst slack. Setup takes the latest arrival on the way
# in and the earliest required time on the way out, hold the earliest
# arrival and the latest required time. Where both times and the slack are
# there, the slack must be their difference, or the time would come from a
# path that the slack does not judge.
proc pin_figures {pins side path_delay} {
  set time ""
  set edge ""
  set binding ""
  set slack ""
  set later [expr {($side eq "arrival") == ($path_delay eq "max")}]
  foreach pin $pins {
    foreach pin_edge {rise fall} {
      set arrival [get_property $pin arrival_${path_delay}_$pin_edge]
      set required [get_property $pin required_${path_delay}_$pin_edge]
      set pin_slack [get_property $pin slack_${path_delay}_$pin_edge]
      set value [expr {$side eq "arrival" ? $arrival : $required}]
      if {[finite $arrival] && [finite $required] && [finite $pin_slack]} {
        set expected [expr {$path_delay eq "max" ? $required - $arrival : $arrival - $required}]
        if {abs($expected - $pin_slack) > 1.0} {
          fail [format "at %s (%s) the slack %.1f ps is not the difference %.1f ps of arrival and required time" \
            [get_full_name $pin] $pin_edge $pin_slack $expected]
        }
      }
      if {[finite $value] && ($time eq "" || ($later ? $value > $time : $value < $time))} {
        set time $value
        set edge $pin_edge
        set binding [get_full_name $pin]
      }
      if {[finite $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
  }
  return [list $time $edge $binding $slack]
}

# Loads on the top's net at a tile's pin: cells, tile pins and ports.
proc outer_loads {pin} {
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {$other ne $pin && [get_property $other direction] eq "input"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  return $loads
}

# TILE ALONE
# The tile's final netlist and parasitics with its own constraints of the
# mode: the mean clock arrival at its registers after its clock pin, the
# port budgets and minimum delays as the timer holds them, and the worst
# slack at each port of the mode's groups (paths from an input, paths to an
# output).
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
  set constraints [written_constraints $results/$session.sdc]
  set reference [dict get $constraints reference]
  if {$reference eq ""} {
    fail "the port delays in $tile_sdc name no reference register"
  }
  set reference_arrival [mean_arrival [get_pins $reference] "the reference $reference"]

  set ports {}
  set seen {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set group [group_of $name]
    if {$group eq ""} {
      fail "the port $name is in no group of the check"
    }
    if {$group ni $mode_groups($mode)} {
      continue
    }
    foreach kind {max min} {
      if {![dict exists $constraints ports $name $kind]} {
        fail "the tile's constraints give $name no $kind delay"
      }
    }
    set slack [get_property $port slack_$path_delay]
    if {![finite $slack]} {
      fail "no timed path at the tile's port $name"
    }
    dict set ports $name [dict create group $group direction [get_property $port direction] \
      max [dict get $constraints ports $name max] min [dict get $constraints ports $name min] slack $slack]
    dict lappend seen $group [get_property $port direction]
  }
  foreach group $mode_groups($mode) {
    if {![dict exists $seen $group]} {
      fail "no port of the tile in the group $group"
    }
    if {[llength [lsort -unique [dict get $seen $group]]] > 1} {
      fail "the group $group holds both inputs and outputs"
    }
  }

  write_result $session [dict create insertion $insertion registers [llength $clock_pins] \
    period [dict get $constraints period] setup [dict get $constraints setup] hold [dict get $constraints hold] \
    reference $reference reference_arrival $reference_arrival ports $ports]
  puts [format "tile boundary %s %s: clock at the tile's registers %.1f ps after its pin, mean of %d; %d ports of %s" \
    $grade $session $insertion [llength $clock_pins] [dict size $ports] $mode]
  exit 0
}

# TOP WITH TIMING VIEWS
# As in the top's sign-off: the final database, the tiles and memories
# timed by their Liberty views of the corner, parasitics read before and
# after the SDC, clocks propagated, on-chip variation. A view hides the
# tile's registers, so the clock column here is the arrival at the tile's
# clock pin; the report adds the tile's own mean from the tile alone.
if {$step eq "views"} {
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

  foreach name $tiles {
    set pin [get_pins -quiet $name/clk]
    if {$pin eq ""} {
      fail "no clock pin $name/clk"
    }
    set tile_clock($name) [mean_arrival $pin $name]
  }
}

# FLAT TOP
# The top's final netlist with each tile's final netlist and parasitics
# under its instance. The clock column is the mean arrival at the tile's
# flops. The top's port budgets count from the top register nearest the
# mean of the top's own registers, as where the tiles are views: the mean
# of the SDC would take in the tiles' registers, and scan_en enters at a
# port of the top.
if {$step eq "flat"} {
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
  proc read_parasitics {} {
    global top_spef tile_spef tiles
    read_spef $top_spef
    foreach name $tiles {
      read_spef -path $name $tile_spef
    }
  }
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set_cmd_units -time ps

  foreach name $tiles {
    set tile_registers($name) {}
  }
  set top_registers {}
  foreach cell [all_registers -edge_triggered] {
    if {[regexp {^(u_tile_\d+)/} [get_full_name $cell] -> name]} {
      if {[info exists tile_registers($name)]} {
        lappend tile_registers($name) $cell
      }
    } else {
      lappend top_registers $cell
    }
  }
  set arrivals {}
  foreach pin [flop_clock_pins $top_registers] {
    lappend arrivals [list [get_full_name $pin] [mean_arrival $pin "the top"]]
  }
  if {![llength $arrivals]} {
    fail "no register of the top found"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / double([llength $arrivals])}]
  set nearest [lindex [lsort -real -index 1 [lmap item $arrivals {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] 0 0]
  set ::port_reference_pin [get_pins $nearest]
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_parasitics
  set_cmd_units -time ps
  check_annotation

  foreach name $tiles {
    set tile_clock($name) [mean_arrival [flop_clock_pins $tile_registers($name)] $name]
  }
}

# BOUNDARY PINS
# For every pin of the mode's groups on every tile: the latest arrival (SS)
# or earliest arrival (FF) at an input, the earliest (SS) or latest (FF)
# required time at an output, and the worst slack there. With views the
# pin is the view's own; flat it is the tile's cells on the port's net (its
# input or output buffer), so that the wire across the edge counts to the
# top. Each path of the mode that crosses the pin counts, whatever its
# start or end, so a scan chain from one tile into the next brings the
# other tile's real output time or input need.
if {$step in {views flat}} {
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    fail "no clock clk in $top_sdc"
  }
  set constraints [written_constraints $results/$session.sdc]
  if {abs([get_property $clock period] - [dict get $constraints period]) > 0.01} {
    fail "the period of clk and its written constraints disagree"
  }

  set figures {}
  set untimed {}
  set unloaded {}
  foreach name $tiles {
    set pins {}
    foreach pin [get_pins $name/*] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {$port eq "clk"} {
        continue
      }
      set group [group_of $port]
      if {$group eq ""} {
        fail "the pin $port of $name is in no group of the check"
      }
      if {$group ni $mode_groups($mode)} {
        continue
      }
      set direction [get_property $pin direction]
      set side [expr {$direction eq "input" ? "arrival" : "required"}]
      if {$direction eq "output" && ![outer_loads $pin]} {
        lappend unloaded $name/$port
        continue
      }
      if {$step eq "views"} {
        set inner $pin
      } else {
        set inner {}
        set loads 0
        # The net inside the instance, which an assign may have merged into
        # a net of another name.
        set inside [[$pin term] net]
        if {$inside eq "NULL" || $inside eq ""} {
          fail "no net inside $name at its port $port"
        }
        foreach cell_pin [get_pins -quiet -of_objects $inside] {
          if {![string match $name/* [get_full_name $cell_pin]] \
              || [get_property [get_cells -of_objects $cell_pin] is_hierarchical]} {
            continue
          }
          if {[get_property $cell_pin direction] eq $direction} {
            lappend inner $cell_pin
          } elseif {$direction eq "output"} {
            incr loads
          }
        }
        if {![llength $inner]} {
          fail "no cell inside $name on the net of its port $port"
        }
        if {$loads} {
          fail "the output $port of $name also loads cells of the tile, so its required time is not the top's"
        }
      }
      lassign [pin_figures $inner $side $path_delay] time edge binding slack
      if {$time eq ""} {
        fail "no timed path at the pin $port of $name (no $side time)"
      }
      if {$slack eq ""} {
        lappend untimed $name/$port
      }
      dict set pins $port [dict create group $group direction $direction time $time edge $edge slack $slack \
        through $binding]
    }
    dict set figures $name [dict create clock $tile_clock($name) pins $pins]
  }

  # Worst path of each group: at the pin of its largest share (SS) or least
  # hold margin (FF), and at its worst slack where that is another pin. The
  # ranking leaves out the tile's own insertion, which is the same for
  # every tile.
  set details [open $results/${session}_paths.txt w]
  foreach group $mode_groups($mode) {
    set worst_time ""
    set worst_slack ""
    dict for {name entry} $figures {
      set clock_time [dict get $entry clock]
      dict for {port pin} [dict get $entry pins] {
        if {[dict get $pin group] ne $group} {
          continue
        }
        set rank [expr {[dict get $pin time] - $clock_time}]
        set outward [expr {[dict get $pin direction] eq "output"}]
        if {$path_delay eq "max" && !$outward || $path_delay eq "min" && $outward} {
          set rank [expr {-$rank}]
        }
        set candidate [dict merge $pin [list tile $name port $port rank $rank]]
        if {$worst_time eq "" || $rank < [dict get $worst_time rank]} {
          set worst_time $candidate
        }
        if {[dict get $pin slack] ne "" && ($worst_slack eq "" || [dict get $pin slack] < [dict get $worst_slack slack])} {
          set worst_slack $candidate
        }
      }
    }
    if {$worst_time eq ""} {
      fail "no pin of the group $group"
    }
    foreach {what worst} [list "its time" $worst_time "its slack" $worst_slack] {
      if {$worst eq "" || ($what eq "its slack" && [dict get $worst tile] eq [dict get $worst_time tile] \
          && [dict get $worst port] eq [dict get $worst_time port])} {
        continue
      }
      puts $details [format "%s %s %s: worst by %s at %s/%s (%s), time %.1f ps, slack %s" $grade $session $group $what \
        [dict get $worst tile] [dict get $worst port] [dict get $worst edge] [dict get $worst time] \
        [expr {[dict get $worst slack] eq "" ? "none" : [format "%.1f ps" [dict get $worst slack]]}]]
      if {[dict get $worst slack] eq ""} {
        puts $details "No timed path through the pin.\n"
        continue
      }
      with_output_to_variable text {
        report_checks -path_delay $path_delay -[dict get $worst edge]_through [get_pins [dict get $worst through]] \
          -format full_clock_expanded -fields {input_pin} -digits 2
      }
      puts $details $text
    }
  }
  close $details

  write_result $session [dict create period [dict get $constraints period] setup [dict get $constraints setup] \
    hold [dict get $constraints hold] tiles $figures untimed $untimed unloaded $unloaded]
  set count [tcl::mathop::+ {*}[lmap {name entry} $figures {dict size [dict get $entry pins]}]]
  puts [format "tile boundary %s %s: %d pins of %d tiles, %d without a timed path, %d outputs that the top leaves unloaded" \
    $grade $session $count [dict size $figures] [llength $untimed] [llength $unloaded]]
  exit 0
}

# REPORT
# The report judges each pin of each group against its own budget, in the
# modes given (BOUNDARY_MODES, both by default), from the twelve sessions of
# a grade. A group fails on a margin under its limit, a negative slack, a
# pin without a timed path, and any session that did not finish.
set label report
set modes [expr {[info exists ::env(BOUNDARY_MODES)] ? $::env(BOUNDARY_MODES) : "func shift"}]
foreach mode $modes {
  if {$mode ni [array names mode_groups]} {
    fail "unknown mode $mode"
  }
}
set sessions {}
foreach mode $modes {
  foreach kind {tile views flat} {
    foreach corner $corners {
      lappend sessions ${kind}_${mode}_$corner
    }
  }
}

# Each session's status and figures. A session that ended in a fault or
# left no figures is named with the last line that it printed.
set measured {}
set session_lines {}
foreach name $sessions {
  set status ""
  if {[file isfile $results/$name.status]} {
    set handle [open $results/$name.status]
    set status [string trim [read $handle]]
    close $handle
  }
  set result ""
  if {$status eq "0" && [file isfile $results/$name.result]} {
    set handle [open $results/$name.result]
    set result [string trim [read $handle]]
    close $handle
  }
  if {$result ne "" && ![catch {dict size $result}]} {
    dict set measured $name $result
    continue
  }
  set last "no output"
  if {[file isfile $results/$name.out]} {
    set handle [open $results/$name.out]
    set lines [lsearch -all -inline [split [read $handle] \n] "tile boundary *"]
    close $handle
    if {[llength $lines]} {
      set last [lindex $lines end]
    }
  }
  lappend session_lines "tile boundary $grade $name: no figures (exit status [expr {$status eq "" ? "missing" : $status}]; $last) FAIL"
}

proc figure {value {digits 1}} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.${digits}f" $value]
}

# The clock at a tile's registers in a session: flat the mean over its
# flops, with views the arrival at its clock pin plus the tile's own mean.
proc register_clock {kind mode corner name} {
  global measured
  set clock [dict get $measured ${kind}_${mode}_$corner tiles $name clock]
  if {$kind eq "views"} {
    set clock [expr {$clock + [dict get $measured tile_${mode}_$corner insertion]}]
  }
  return $clock
}

set report [open $results/report.txt w]
puts $report "Tile boundary, grade $grade"
puts $report ""
puts $report "The top's paths into and out of every tile, judged pin by pin against the"
puts $report "budget of the pin's own group in the tile's constraints. Setup at SS, hold at"
puts $report "FF, each mode and corner in a session of its own, with the tiles as Liberty"
puts $report "views (views) and flat with their final netlists and parasitics (flat). Times"
puts $report "in ps. t_clk is the mean clock arrival at the tile's registers: flat the mean"
puts $report "over its flops, with views the arrival at its clock pin plus the tile's own"
puts $report "mean from the tile alone. T is the period and u the setup uncertainty."
puts $report ""
puts $report "- share in = latest arrival at the tile's input pin - t_clk"
puts $report "- share out = (T - u) + t_clk - earliest required time at the output pin"
puts $report "  Both exclude the uncertainty, so a path meets exactly when the tile's part"
puts $report "  plus the share fits T - u."
puts $report "- need = (T - u) - budget - worst slack at the pin in the tile alone, on its"
puts $report "  final netlist and parasitics with its own constraints (paths from an"
puts $report "  input, paths to an output)"
puts $report "- setup passes when budget - share >= 20 (share margin),"
puts $report "  (T - u) - need - budget >= 20 (need margin) and the top's slack >= 0"
puts $report "- hold in: E = earliest arrival at the pin - t_clk, at least the tile's"
puts $report "  minimum input delay"
puts $report "- hold out: H = latest hold requirement at the pin - hold uncertainty - t_clk,"
puts $report "  at most minus the tile's minimum output delay"
puts $report "  Hold has no 20 ps rule; its margin is shown, and the top's hold slack must"
puts $report "  not be negative."
puts $report ""
puts $report "In flat sessions a pin is read at the tile's cells on the port's net (its"
puts $report "input or output buffer), so the wire across the edge counts to the top. In"
puts $report "shift a scan_out of one tile that feeds the scan_in of the next (or of the"
puts $report "same tile) is timed as the path it is: the share at that input includes the"
puts $report "other tile's real output time, and the share at that output its real input"
puts $report "need. scan_en enters at the top's port with the top's own input budget and"
puts $report "crosses the top's tree, so its share is that budget plus the tree."
puts $report ""
puts $report "A pin without a timed path fails. With views that is a pin at which the"
puts $report "tile's view has no timing check, as scan_en in views written in func with"
puts $report "scan_en held at 0: the top's sign-off with those views leaves it untimed."
puts $report "An output that the top leaves unloaded has no path and is listed, not judged."

set verdicts {}
set tile_rows {}
foreach mode $modes {
  set needed {}
  foreach kind {tile views flat} {
    foreach corner $corners {
      if {![dict exists $measured ${kind}_${mode}_$corner]} {
        lappend needed ${kind}_${mode}_$corner
      }
    }
  }
  puts $report ""
  puts $report [string repeat = 78]
  if {[llength $needed]} {
    puts $report "Mode $mode: not measured in [join $needed {, }]"
    foreach group $mode_groups($mode) {
      lappend verdicts "tile boundary $grade $mode $group: not measured in [join $needed {, }] FAIL"
    }
    continue
  }
  set tile_setup [dict get $measured tile_${mode}_SS]
  set tile_hold [dict get $measured tile_${mode}_FF]
  set tile_period [dict get $tile_setup period]
  set tile_window [expr {$tile_period - [dict get $tile_setup setup]}]
  puts $report [format "Mode %s: tile alone T %.1f, u %.1f; the clock reaches its %d registers %.1f after its pin at SS, %.1f at FF" \
    $mode $tile_period [dict get $tile_setup setup] [dict get $tile_setup registers] \
    [dict get $tile_setup insertion] [dict get $tile_hold insertion]]
  puts $report [format "  (its port delays count from %s, at %.1f at SS)" \
    [dict get $tile_setup reference] [dict get $tile_setup reference_arrival]]
  foreach kind {views flat} {
    set top_setup [dict get $measured ${kind}_${mode}_SS]
    set top_hold [dict get $measured ${kind}_${mode}_FF]
    puts $report [format "  top %s: T %.1f, u %.1f, hold uncertainty %.1f" $kind [dict get $top_setup period] \
      [dict get $top_setup setup] [dict get $top_hold hold]]
  }

  # Figures of every pin of every tile.
  foreach group $mode_groups($mode) {
    set problems {}
    set ports [dict filter [dict get $tile_setup ports] script {name entry} {expr {[dict get $entry group] eq $group}}]
    set direction [dict get [lindex [dict values $ports] 0] direction]
    set inward [expr {$direction eq "input"}]

    # The tile's need at each pin and its margin.
    set need ""
    set budgets {}
    set minimums {}
    dict for {port entry} $ports {
      set budget [dict get $entry max]
      lappend budgets $budget
      if {![dict exists $tile_hold ports $port]} {
        lappend problems "no minimum delay of $port from the tile alone at FF"
        continue
      }
      lappend minimums [dict get $tile_hold ports $port min]
      set pin_need [expr {$tile_window - $budget - [dict get $entry slack]}]
      set need_margin [expr {$tile_window - $pin_need - $budget}]
      if {$need eq "" || $need_margin < [dict get $need margin]} {
        set need [dict create need $pin_need margin $need_margin port $port budget $budget]
      }
    }

    set setup_rows {}
    set hold_rows {}
    set unloaded {}
    set notes {}
    set worst_share ""
    set worst_slack ""
    set worst_hold ""
    set worst_hold_slack ""
    foreach kind {views flat} {
      set top_setup [dict get $measured ${kind}_${mode}_SS]
      set top_hold [dict get $measured ${kind}_${mode}_FF]
      set top_window [expr {[dict get $top_setup period] - [dict get $top_setup setup]}]
      set hold_uncertainty [dict get $top_hold hold]
      set session_share ""
      set session_slack ""
      set session_hold ""
      set session_hold_slack ""
      set untimed {}
      foreach name $tiles {
        set setup_clock [register_clock $kind $mode SS $name]
        set hold_clock [register_clock $kind $mode FF $name]
        set row_share ""
        set row_hold ""
        dict for {port entry} $ports {
          foreach corner $corners top [list $top_setup $top_hold] {
            if {![dict exists $top tiles $name pins $port]} {
              if {"$name/$port" in [dict get $top unloaded]} {
                dict set unloaded $name/$port 1
              } else {
                lappend problems "$name/$port not timed in ${kind}_${mode}_$corner"
              }
              continue
            }
            set pin [dict get $top tiles $name pins $port]
            set time [dict get $pin time]
            set slack [dict get $pin slack]
            set where [dict create tile $name port $port session ${kind}_${mode}_$corner slack $slack]
            if {$slack eq ""} {
              lappend untimed "$name/$port ($corner)"
            }
            if {$corner eq "SS"} {
              set budget [dict get $entry max]
              if {$inward} {
                set share [expr {$time - $setup_clock}]
              } else {
                set share [expr {$top_window + $setup_clock - $time}]
              }
              set figures [dict merge $where [list share $share budget $budget margin [expr {$budget - $share}]]]
              foreach variable {row_share session_share worst_share} {
                if {[set $variable] eq "" || [dict get $figures margin] < [dict get [set $variable] margin]} {
                  set $variable $figures
                }
              }
              foreach variable {session_slack worst_slack} {
                if {$slack ne "" && ([set $variable] eq "" || $slack < [dict get [set $variable] slack])} {
                  set $variable $figures
                }
              }
            } else {
              if {![dict exists $tile_hold ports $port]} {
                continue
              }
              set minimum [dict get $tile_hold ports $port min]
              if {$inward} {
                set change [expr {$time - $hold_clock}]
                set margin [expr {$change - $minimum}]
              } else {
                set change [expr {$time - $hold_uncertainty - $hold_clock}]
                set margin [expr {-$minimum - $change}]
              }
              set figures [dict merge $where [list hold $change minimum $minimum margin $margin]]
              foreach variable {row_hold session_hold worst_hold} {
                if {[set $variable] eq "" || $margin < [dict get [set $variable] margin]} {
                  set $variable $figures
                }
              }
              foreach variable {session_hold_slack worst_hold_slack} {
                if {$slack ne "" && ([set $variable] eq "" || $slack < [dict get [set $variable] slack])} {
                  set $variable $figures
                }
              }
            }
          }
        }
        dict set tile_rows $mode $kind $name clock [list $setup_clock $hold_clock]
        dict set tile_rows $mode $kind $name $group [list $row_share $row_hold]
      }
      if {[llength $untimed]} {
        lappend problems "no timed path at [llength $untimed] pins in $kind ([join [lrange $untimed 0 3] {, }][expr {[llength $untimed] > 4 ? ", ..." : ""}])"
        lappend notes "  no timed path in $kind at: [join $untimed {, }]"
      }
      lappend setup_rows [list $kind $session_share $session_slack]
      lappend hold_rows [list $kind $session_hold $session_hold_slack]
    }

    # Verdict.
    if {$worst_share ne "" && [dict get $worst_share margin] < $least_margin} {
      lappend problems [format "share %.1f ps at %s/%s (%s) leaves a share margin of %.1f ps, under %.0f ps" \
        [dict get $worst_share share] [dict get $worst_share tile] [dict get $worst_share port] \
        [dict get $worst_share session] [dict get $worst_share margin] $least_margin]
    }
    if {$need ne "" && [dict get $need margin] < $least_margin} {
      lappend problems [format "need %.1f ps at %s leaves a need margin of %.1f ps, under %.0f ps" \
        [dict get $need need] [dict get $need port] [dict get $need margin] $least_margin]
    }
    if {$worst_slack ne "" && [dict get $worst_slack slack] < 0} {
      lappend problems [format "negative slack %.1f ps at %s/%s (%s)" [dict get $worst_slack slack] \
        [dict get $worst_slack tile] [dict get $worst_slack port] [dict get $worst_slack session]]
    }
    if {$worst_hold ne "" && [dict get $worst_hold margin] < 0} {
      if {$inward} {
        lappend problems [format "hold: earliest change %.1f ps at %s/%s (%s) before the minimum input delay of %.1f ps" \
          [dict get $worst_hold hold] [dict get $worst_hold tile] [dict get $worst_hold port] \
          [dict get $worst_hold session] [dict get $worst_hold minimum]]
      } else {
        lappend problems [format "hold: requirement %.1f ps at %s/%s (%s) after minus the minimum output delay of %.1f ps" \
          [dict get $worst_hold hold] [dict get $worst_hold tile] [dict get $worst_hold port] \
          [dict get $worst_hold session] [dict get $worst_hold minimum]]
      }
    }
    if {$worst_hold_slack ne "" && [dict get $worst_hold_slack slack] < 0} {
      lappend problems [format "negative hold slack %.1f ps at %s/%s (%s)" [dict get $worst_hold_slack slack] \
        [dict get $worst_hold_slack tile] [dict get $worst_hold_slack port] [dict get $worst_hold_slack session]]
    }
    if {$worst_share eq "" || $need eq "" || $worst_hold eq ""} {
      lappend problems "figures missing"
    }
    set budget_text [expr {[llength [lsort -unique -real $budgets]] == 1 ? [figure [lindex $budgets 0]] : \
      "[figure [tcl::mathfunc::min {*}$budgets]] to [figure [tcl::mathfunc::max {*}$budgets]]"}]
    set minimum_text [expr {![llength $minimums] ? "-" : [llength [lsort -unique -real $minimums]] == 1 ? [figure [lindex $minimums 0]] : \
      "[figure [tcl::mathfunc::min {*}$minimums]] to [figure [tcl::mathfunc::max {*}$minimums]]"}]

    # Section of the group.
    puts $report ""
    puts $report [format "%s %s: %d %s %s (%s), budget %s, minimum %s delay %s" $mode $group [dict size $ports] \
      $direction [expr {[dict size $ports] == 1 ? "pin" : "pins"}] [join [dict get $groups $group] { }] $budget_text \
      $direction $minimum_text]
    if {[dict size $unloaded]} {
      puts $report "  left unloaded by the top, so not judged: [join [lsort [dict keys $unloaded]] {, }]"
    }
    foreach note $notes {
      puts $report $note
    }
    if {$need ne ""} {
      puts $report [format "  tile alone: need %.1f at %s, need margin %.1f" [dict get $need need] [dict get $need port] \
        [dict get $need margin]]
    }
    puts $report [format "  %-6s %8s  %-28s %7s %7s  %8s  %s" setup share "at" budget margin slack "at"]
    foreach row $setup_rows {
      lassign $row kind share slack
      if {$share eq ""} {
        puts $report [format "  %-6s not measured" $kind]
        continue
      }
      puts $report [string trimright [format "  %-6s %8.1f  %-28s %7.1f %7.1f  %8s  %s" $kind [dict get $share share] \
        "[dict get $share tile] [dict get $share port]" [dict get $share budget] [dict get $share margin] \
        [expr {$slack eq "" ? "none" : [figure [dict get $slack slack]]}] \
        [expr {$slack eq "" ? "" : "[dict get $slack tile] [dict get $slack port]"}]]]
    }
    puts $report [format "  %-6s %8s  %-28s %7s %7s  %8s  %s" hold [expr {$inward ? "E" : "H"}] "at" minimum margin slack "at"]
    foreach row $hold_rows {
      lassign $row kind hold slack
      if {$hold eq ""} {
        puts $report [format "  %-6s not measured" $kind]
        continue
      }
      puts $report [string trimright [format "  %-6s %8.1f  %-28s %7.1f %7.1f  %8s  %s" $kind [dict get $hold hold] \
        "[dict get $hold tile] [dict get $hold port]" [dict get $hold minimum] [dict get $hold margin] \
        [expr {$slack eq "" ? "none" : [figure [dict get $slack slack]]}] \
        [expr {$slack eq "" ? "" : "[dict get $slack tile] [dict get $slack port]"}]]]
    }

    set summary [list]
    if {$worst_share ne ""} {
      lappend summary [format "share %.1f ps (%s %s, %s), budget %s ps, share margin %.1f ps" [dict get $worst_share share] \
        [dict get $worst_share tile] [dict get $worst_share port] [lindex [split [dict get $worst_share session] _] 0] \
        $budget_text [dict get $worst_share margin]]
    }
    if {$need ne ""} {
      lappend summary [format "need %.1f ps (%s), need margin %.1f ps" [dict get $need need] [dict get $need port] \
        [dict get $need margin]]
    }
    if {$worst_slack ne ""} {
      lappend summary [format "slack %.1f ps" [dict get $worst_slack slack]]
    }
    if {$worst_hold ne ""} {
      lappend summary [format "hold %s %.1f ps (%s %s), margin %.1f ps" [expr {$inward ? "E" : "H"}] [dict get $worst_hold hold] \
        [dict get $worst_hold tile] [dict get $worst_hold port] [dict get $worst_hold margin]]
    }
    if {$worst_hold_slack ne ""} {
      lappend summary [format "hold slack %.1f ps" [dict get $worst_hold_slack slack]]
    }
    set line "tile boundary $grade $mode $group: [join $summary {, }]"
    if {[llength $problems]} {
      append line "; [join [lsort -unique $problems] {; }] FAIL"
      puts $report "  verdict: FAIL"
    } else {
      append line " PASS"
      puts $report "  verdict: PASS"
    }
    lappend verdicts $line
  }

  # Per tile: t_clk and the least share margin (SS) and hold margin (FF) of
  # each group.
  foreach kind {views flat} {
    puts $report ""
    puts $report "Per tile, $mode, $kind: t_clk at SS and FF, then the least share margin / hold margin of each group"
    set header [format "%-9s %7s %7s" tile "SS" "FF"]
    foreach group $mode_groups($mode) {
      append header [format " %15s" $group]
    }
    puts $report $header
    foreach name $tiles {
      if {![dict exists $tile_rows $mode $kind $name clock]} {
        continue
      }
      lassign [dict get $tile_rows $mode $kind $name clock] setup_clock hold_clock
      set row [format "%-9s %7.1f %7.1f" $name $setup_clock $hold_clock]
      foreach group $mode_groups($mode) {
        set cell "-"
        if {[dict exists $tile_rows $mode $kind $name $group]} {
          lassign [dict get $tile_rows $mode $kind $name $group] share hold
          set cell "[expr {$share eq "" ? "-" : [figure [dict get $share margin]]}] / [expr {$hold eq "" ? "-" : [figure [dict get $hold margin]]}]"
        }
        append row [format " %15s" $cell]
      }
      puts $report $row
    }
  }
}

puts $report ""
puts $report "The worst paths of each group, session by session, are in SESSION_paths.txt"
puts $report "beside this report (report_checks, full_clock_expanded)."
puts $report ""
foreach line [concat $session_lines $verdicts] {
  puts $report $line
}
close $report

foreach line [concat $session_lines $verdicts] {
  puts $line
}
puts "  report: $results/report.txt"
set failed [llength [lsearch -all [concat $session_lines $verdicts] "* FAIL"]]
exit [expr {$failed || ![llength $verdicts] ? 1 : 0}]
