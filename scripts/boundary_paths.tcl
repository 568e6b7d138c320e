# SETTINGS
# BOUNDARY_STEP is tile, flat, views or summary, BOUNDARY_MODE func or
# shift (summary: BOUNDARY_MODES, both by default), PATHS_DIR the folder of
# the results. Setup at SS. Each timing session writes its figures to
# MODE_SS_STEP.result there; the summary step, in plain Tcl, reads them and
# writes the reports. The flat session runs before the views session of its
# mode, which measures the layout (wires, buffer trees) of both sessions'
# paths on the top's database.
set step $::env(BOUNDARY_STEP)
set results $::env(PATHS_DIR)
set corner SS
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# Port groups of the tile by mode: name, class (in: the top launches and the
# tile captures; out: the tile launches) and the ports.
set groups(func) {
  ray_control in {ray_valid_next ray_valid ray_first ray_last}
  ray_phasor in {ray_phasor*}
  ray_rx_gain in {ray_rx_gain*}
  ray_tx_gain in {ray_tx_gain*}
  lane_en in {lane_en*}
  rst in {rst}
  tap_word out {tap_word*}
  tap_valid out {tap_valid}
}
set groups(shift) {
  scan_en in {scan_en}
  scan_in in {scan_in*}
  scan_out out {scan_out*}
}
array set class_name {in "top to tile" out "tile to top"}
array set session_name {flat "tiles flat (netlists and parasitics)" views "tiles as Liberty views"}

proc fail {message} {
  global label
  puts "boundary paths $label: $message FAIL"
  exit 1
}

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

proc read_result {name} {
  global results
  need $results/$name.result
  set handle [open $results/$name.result]
  set result [read $handle]
  close $handle
  return $result
}

proc write_result {name result} {
  global results
  set handle [open $results/$name.result w]
  puts $handle $result
  close $handle
}

if {$step ni {tile flat views summary}} {
  set label $step
  fail "unknown step"
}
file mkdir $results

# INPUTS
if {$step ne "summary"} {
  set mode $::env(BOUNDARY_MODE)
  set label "$mode $corner $step"
  if {![info exists groups($mode)]} {
    fail "unknown mode"
  }
  set session ${mode}_${corner}_$step
  file delete $results/$session.result
  set started [clock milliseconds]
  set platform $::env(PLATFORM_DIR)
  foreach name {TOP_ODB TOP_SPEF TOP_NETLIST TOP_SDC TILE_LIB TILE_NETLIST TILE_SPEF TILE_SDC} {
    set [string tolower $name] $::env($name)
  }
  array set inputs [list \
    tile [list $tile_netlist $tile_spef $tile_sdc] \
    flat [list $top_netlist $top_spef $top_sdc $tile_netlist $tile_spef] \
    views [list $top_odb $top_spef $top_sdc $tile_lib]]
  foreach file $inputs($step) {
    need $file
  }
  set inputs_used [lmap file $inputs($step) {format "%s (%d bytes)" $file [file size $file]}]
}

# The platform's cells at the corner. Sequential cells come in RVT and LVT only.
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
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($late + $early) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc flop_clock_pins {registers} {
  set pins {}
  foreach cell $registers {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}

proc read_constraints {sdc spef_reads} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  uplevel #0 $spef_reads
  set_cmd_units -time ps
  check_annotation
}

# TILE ALONE
# The tile's final netlist and parasitics with the mode's own constraints:
# the mean clock arrival at its registers after its clock pin, and the port
# budgets as the timer holds them.
if {$step eq "tile"} {
  read_cell_views
  read_cell_libraries
  read_verilog $tile_netlist
  link_design rse_tile
  read_spef $tile_spef
  read_constraints $tile_sdc [list read_spef $tile_spef]

  set clock_pins [flop_clock_pins [all_registers -edge_triggered]]
  set insertion [mean_arrival $clock_pins "the tile"]

  set written $results/$session.sdc
  write_sdc -no_timestamp -digits 4 $written
  set handle [open $written]
  set lines [split [read $handle] \n]
  close $handle
  set budgets {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> direction value ports]} {
      continue
    }
    if {[string match "* -min *" $line] && ![string match "* -max *" $line]} {
      continue
    }
    foreach port $ports {
      dict set budgets $port $value
    }
  }
  if {![dict size $budgets]} {
    fail "no port budget in $tile_sdc"
  }
  write_result $session [dict create insertion $insertion registers [llength $clock_pins] budgets $budgets \
    inputs $inputs_used seconds [expr {([clock milliseconds] - $started) / 1000.0}]]
  puts [format "boundary paths %s: clock at the tile's %d registers %.1f ps after its pin, on average; %d port budgets" \
    $label [llength $clock_pins] $insertion [dict size $budgets]]
  exit 0
}

# FLAT TOP
# The top's final netlist with each tile's final netlist and parasitics
# under its instance, as in flat timing.
if {$step eq "flat"} {
  set tile [read_result ${mode}_${corner}_tile]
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
  set spef_reads [list read_spef $top_spef]
  foreach name $tiles {
    append spef_reads "\n" [list read_spef -path $name $tile_spef]
  }
  uplevel #0 $spef_reads
  read_constraints $top_sdc $spef_reads

  # PORT REFERENCE
  # Port delays count from the top register nearest the mean clock arrival
  # of the top's own registers, as in the top's sign-off and in flat
  # timing. The SDC's own mean here would take in the tiles' registers,
  # which their trees put later.
  set arrivals {}
  foreach pin [flop_clock_pins [all_registers -edge_triggered]] {
    if {![string match u_tile_*/* [get_full_name $pin]]} {
      lappend arrivals [list [get_full_name $pin] [mean_arrival $pin "the top"]]
    }
  }
  if {![llength $arrivals]} {
    fail "no register of the top found"
  }
  set top_mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / double([llength $arrivals])}]
  set nearest [lindex [lsort -real -index 1 [lmap item $arrivals {list [lindex $item 0] [expr {abs([lindex $item 1] - $top_mean)}]}]] 0 0]
  set ::port_reference_pin [get_pins $nearest]
  read_constraints $top_sdc $spef_reads

  # Constraints that leave port_reference_pin unread fall back to the mean
  # without a message, so every port delay must name the reference.
  set written $results/$session.sdc
  write_sdc -no_timestamp -digits 4 $written
  set handle [open $written]
  set port_delays [lsearch -all -inline -regexp [split [read $handle] \n] {^set_(input|output)_delay }]
  close $handle
  set elsewhere {}
  foreach line $port_delays {
    if {[string first "-reference_pin \[get_pins {$nearest}\]" $line] < 0} {
      lappend elsewhere $line
    }
  }
  if {![llength $port_delays] || [llength $elsewhere]} {
    fail "[llength $elsewhere] of [llength $port_delays] port delays do not count from the port reference $nearest"
  }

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

# TOP WITH TIMING VIEWS
# As in the top's sign-off: the final database, the tiles and memories
# timed by their Liberty views, clocks propagated, on-chip variation. A
# view hides the tile's registers, so their clock is the arrival at the
# tile's clock pin and the tile's own mean after it.
if {$step eq "views"} {
  set tile [read_result ${mode}_${corner}_tile]
  set flat [read_result ${mode}_${corner}_flat]
  read_cell_libraries
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $tile_lib
  read_db $top_odb
  read_spef $top_spef
  read_constraints $top_sdc [list read_spef $top_spef]
  foreach name $tiles {
    set pin [get_pins -quiet $name/clk]
    if {$pin eq ""} {
      fail "no clock pin $name/clk"
    }
    set tile_clock($name) [expr {[mean_arrival $pin $name] + [dict get $tile insertion]}]
  }
}

# PATH REPORTS
# A report of full_clock_expanded with input pins, read step by step: the
# launch clock up to the start's clock pin, the data steps, the capture
# clock and the lines of the required time. A step to an output pin is a
# cell arc, a step to an input pin a wire; a tile's own output can feed
# one of its inputs, so the instance alone does not tell them apart.
proc is_output {pin} {
  global directions
  if {![info exists directions($pin)]} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    if {$object eq ""} {
      fail "no pin $pin in the design"
    }
    set directions($pin) [get_property $object direction]
  }
  return [expr {$directions($pin) eq "output"}]
}

proc instance_of {pin} {
  set last [string last / $pin]
  return [expr {$last < 0 ? "" : [string range $pin 0 [expr {$last - 1}]]}]
}

proc parse_path {text} {
  set path [dict create start "" end "" launch {} data {} capture {} input_delay 0.0 input_time "" \
    uncertainty 0.0 credit 0.0 setup 0.0 setup_kind "" slack "" arrival "" required "" unconstrained 0 \
    capture_edge 0.0 output_delay 0.0]
  set phase header
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set path start $name
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
      continue
    }
    if {$phase eq "header"} {
      if {[regexp {^-+$} $line]} {
        set phase launch
      }
      continue
    }
    if {$line eq "" || [regexp {^-+$} $line]} {
      continue
    }
    if {$line eq "(Path is unconstrained)"} {
      dict set path unconstrained 1
      set phase done
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set path slack $value
      set phase done
      continue
    }
    if {$phase in {done summary}} {
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+data arrival time$} $line -> value]} {
      dict set path arrival $value
      set phase capture
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+data required time$} $line -> value]} {
      dict set path required $value
      set phase summary
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\(([^)]+)\)$} $line -> delay time edge pin cell]} {
      set entry [dict create delay $delay time $time pin $pin cell $cell]
      if {$phase eq "launch"} {
        if {$cell eq "in" && $pin eq [dict get $path start]} {
          set phase data
          dict lappend path data $entry
        } else {
          dict lappend path launch $entry
          if {[instance_of $pin] eq [dict get $path start]} {
            set phase data
          }
        }
      } else {
        dict lappend path $phase $entry
      }
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(\S.*)$} $line -> delay time text]} {
      switch -glob -- $text {
        "clock * edge)" {
          if {$phase eq "capture"} {
            dict set path capture_edge $time
          }
        }
        "clock source latency" - "clock network delay*" {
          dict lappend path [expr {$phase eq "capture" ? "capture" : "launch"}] \
            [dict create delay $delay time $time pin "" cell ""]
        }
        "input external delay" {
          dict set path input_delay $delay
          dict set path input_time $time
          set phase data
        }
        "output external delay" {
          dict set path output_delay $delay
        }
        "clock uncertainty" {
          dict set path uncertainty [expr {-$delay}]
        }
        "clock reconvergence pessimism" {
          dict set path credit $delay
        }
        "library setup time" - "clock gating setup time" {
          dict set path setup [expr {-$delay}]
          dict set path setup_kind $text
        }
        default {
          fail "cannot place the report line '$line'"
        }
      }
      continue
    }
    fail "cannot read the report line '$line'"
  }
  if {[dict get $path start] eq "" || [dict get $path arrival] eq "" || ![llength [dict get $path data]]} {
    fail "incomplete path report"
  }
  if {![dict get $path unconstrained] && [dict get $path slack] eq ""} {
    fail "path report without slack"
  }
  if {[dict get $path output_delay] != 0} {
    fail "the path to the port [dict get $path end] is not split here"
  }
  return $path
}

# Buffers, inverters and hold delay cells, as against logic.
proc is_buffer {cell} {
  return [regexp {^(BUF|INV|HB)} $cell]
}

# The sums of a stretch of data steps: cells by kind, wires, and the wires
# as hops from the pin before.
proc stretch {steps previous} {
  set sums [dict create buffers 0 buffer_delay 0.0 logic 0 logic_delay 0.0 logic_cells {} wires 0 wire_delay 0.0 hops {}]
  set previous_instance [instance_of $previous]
  foreach step $steps {
    set pin [dict get $step pin]
    set cell [dict get $step cell]
    set delay [dict get $step delay]
    set instance [instance_of $pin]
    if {$instance ne "" && $instance eq $previous_instance && [is_output $pin]} {
      if {[is_buffer $cell]} {
        dict incr sums buffers
        dict set sums buffer_delay [expr {[dict get $sums buffer_delay] + $delay}]
      } else {
        dict incr sums logic
        dict set sums logic_delay [expr {[dict get $sums logic_delay] + $delay}]
        dict lappend sums logic_cells $cell
      }
    } else {
      dict incr sums wires
      dict set sums wire_delay [expr {[dict get $sums wire_delay] + $delay}]
      dict lappend sums hops [list $previous $pin $delay]
    }
    set previous $pin
    set previous_instance $instance
  }
  return $sums
}

# SPLIT
# The path through the tile's pin, split at the pin. On the way in the top's
# share is the arrival at the pin after the tile's mean register clock, and
# the tile's need is the rest of the path, its setup and its capture clock
# against that mean. On the way out the tile's need is the arrival at the
# pin after the mean, and the top's share the rest: the path after the pin,
# the setup, the uncertainty less the reconvergence credit and the capture
# clock against the mean. Either way the slack must come out of the period.
proc split_path {path pin class mean period} {
  set data [dict get $path data]
  set index [lsearch -exact [lmap step $data {dict get $step pin}] $pin]
  if {$index < 0} {
    fail "the path from [dict get $path start] does not pass $pin"
  }
  set result [dict create start [dict get $path start] end [dict get $path end] slack [dict get $path slack] \
    unconstrained [dict get $path unconstrained] uncertainty [dict get $path uncertainty] credit [dict get $path credit] \
    setup [dict get $path setup] setup_kind [dict get $path setup_kind] input_delay [dict get $path input_delay] \
    port_driver 0.0 clock_to_output 0.0 start_cell "" start_pin "" mean $mean input_time [dict get $path input_time]]

  # Launch: a register's or tile's clock pin, or a port's reference clock.
  set launch [dict get $path launch]
  if {[dict get $path input_time] ne ""} {
    set launch_clock [expr {[dict get $path input_time] - [dict get $path input_delay]}]
    set previous ""
  } elseif {[llength $launch]} {
    set launch_clock [dict get [lindex $launch end] time]
    set previous [dict get [lindex $launch end] pin]
  } else {
    fail "no launch clock on the path from [dict get $path start]"
  }
  dict set result launch_clock $launch_clock
  dict set result launch_pin $previous
  set first 0
  set head [lindex $data 0]
  if {[dict get $head cell] eq "in"} {
    dict set result port_driver [dict get $head delay]
    set previous [dict get $head pin]
    set first 1
  } elseif {$previous ne "" && [instance_of [dict get $head pin]] eq [instance_of $previous] && [is_output [dict get $head pin]]} {
    dict set result clock_to_output [dict get $head delay]
    dict set result start_cell [dict get $head cell]
    dict set result start_pin [dict get $head pin]
    set previous [dict get $head pin]
    set first 1
  }
  set at_pin [dict get [lindex $data $index] time]
  dict set result pin_time $at_pin
  dict set result before [stretch [lrange $data $first $index] $previous]
  dict set result after [stretch [lrange $data [expr {$index + 1}] end] $pin]

  # Capture: the last clock step's time after the capture edge.
  set capture [dict get $path capture]
  if {[llength $capture]} {
    dict set result capture_clock [expr {[dict get [lindex $capture end] time] - [dict get $path capture_edge]}]
    dict set result capture_pin [dict get [lindex $capture end] pin]
  } else {
    dict set result capture_clock ""
    dict set result capture_pin ""
  }
  set after_delay [expr {[dict get $result after buffer_delay] + [dict get $result after logic_delay] + [dict get $result after wire_delay]}]
  set unconstrained [dict get $path unconstrained]

  if {$class eq "in"} {
    dict set result share [expr {$at_pin - $mean}]
    if {!$unconstrained} {
      dict set result need [expr {$after_delay + [dict get $path setup] - ([dict get $result capture_clock] - $mean)}]
      set expected [expr {$period - [dict get $path uncertainty] + [dict get $path credit] - [dict get $result share] - [dict get $result need]}]
    }
  } else {
    dict set result need [expr {$at_pin - $mean}]
    if {$unconstrained} {
      fail "no constrained path from $pin"
    }
    dict set result share [expr {$mean - [dict get $result capture_clock] + [dict get $path uncertainty] - [dict get $path credit] \
      + [dict get $path setup] + $after_delay}]
    set expected [expr {$period - [dict get $result share] - [dict get $result need]}]
  }
  if {!$unconstrained && abs($expected - [dict get $path slack]) > 0.05} {
    fail [format "the split of the path through %s gives a slack of %.3f ps, the timer %.3f ps" $pin $expected [dict get $path slack]]
  }
  return $result
}

# In the flat netlist a pin inside a tile on the net of one of its ports
# stands for that port on the top's side; any other pin inside a tile is
# none of the top's.
proc top_pin {pin} {
  global tiles step
  set instance [instance_of $pin]
  if {$step ne "flat" || ![regexp {^(u_tile_\d+)/} $pin -> name] || $name ni $tiles} {
    return $pin
  }
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net ne "" && [regexp "^$name/(\[^/\]+)\$" [get_full_name $net] -> port] && [get_pins -quiet $name/$port] ne ""} {
    return $name/$port
  }
  return ""
}

# BOUNDARY PATHS
# For each group of the mode's ports and each tile, the pin with the
# largest share less its budget, from the timer's arrival (in) or required
# time (out) at the pin; then the worst path through that pin on that edge,
# split at the pin. In the flat netlist the pin is read at the cells inside
# the tile on the port's net (its input or output buffer), so the whole wire
# across the edge counts to the top.
if {$step in {flat views}} {
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    fail "no clock clk in $top_sdc"
  }
  set period [get_property $clock period]
  set budgets [dict get $tile budgets]
  set grouped {}
  foreach {group class patterns} $groups(func) {
    foreach pattern $patterns {
      lappend grouped $pattern
    }
  }
  foreach {group class patterns} $groups(shift) {
    foreach pattern $patterns {
      lappend grouped $pattern
    }
  }

  set paths_file [open $results/${session}_paths.txt w]
  set entries {}
  set unconnected {}
  foreach {group class patterns} $groups($mode) {
    set direction [expr {$class eq "in" ? "input" : "output"}]
    foreach name $tiles {
      set best {}
      set needs {}
      foreach port_pin [get_pins $name/* -filter "direction == $direction"] {
        set port [string range [get_full_name $port_pin] [string length $name/] end]
        if {$port eq "clk"} {
          continue
        }
        set member 0
        foreach pattern $grouped {
          if {[string match $pattern $port]} {
            set member 1
          }
        }
        if {!$member} {
          fail "the tile's port $port is in no group"
        }
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $port]} {
            set matched 1
          }
        }
        if {!$matched} {
          continue
        }
        if {![dict exists $budgets $port]} {
          fail "the tile's constraints give $port no budget"
        }
        set budget [dict get $budgets $port]
        if {$step eq "views"} {
          set inner [list $port_pin]
        } else {
          set inner [get_pins -quiet -of_objects [get_nets -quiet $name/$port] -filter "direction == $direction"]
          if {![llength $inner]} {
            fail "no cell inside $name on the net of its port $port"
          }
        }
        foreach edge {rise fall} {
          foreach point $inner {
            if {$class eq "in"} {
              set time [get_property $point arrival_max_$edge]
              if {![string is double -strict $time] || abs($time) > 1e9} {
                continue
              }
              set share [expr {$time - $tile_clock($name)}]
            } else {
              set time [get_property $point required_max_$edge]
              if {![string is double -strict $time] || abs($time) > 1e9} {
                continue
              }
              set share [expr {$period + $tile_clock($name) - $time}]
            }
            if {$best eq "" || $share - $budget > [dict get $best share] - [dict get $best budget]} {
              set best [dict create share $share budget $budget port $port edge $edge pin [get_full_name $point]]
            }

            # The tile's side at the pin: on the way in the period less the
            # required time after the mean (the uncertainty comes off
            # below), on the way out the arrival after the mean. The
            # timer's required time holds the reconvergence credit, so on
            # the way in this need is net of it.
            set other [get_property $point [expr {$class eq "in" ? "required" : "arrival"}]_max_$edge]
            if {[string is double -strict $other] && abs($other) < 1e9} {
              set need [expr {$class eq "in" ? $period + $tile_clock($name) - $other : $other - $tile_clock($name)}]
              if {$needs eq "" || $need > [lindex $needs 0]} {
                set needs [list $need $port $edge]
              }
            }
          }
        }
      }
      # A group that the top leaves unconnected at this tile has no path
      # (tap_valid of a tile whose return stage loads without a select).
      if {$best eq ""} {
        set connected 0
        foreach port_pin [get_pins $name/* -filter "direction == $direction"] {
          set port [string range [get_full_name $port_pin] [string length $name/] end]
          set matched 0
          foreach pattern $patterns {
            if {[string match $pattern $port]} {
              set matched 1
            }
          }
          set net [get_nets -quiet -of_objects $port_pin]
          if {!$matched || $net eq ""} {
            continue
          }
          foreach other [get_pins -quiet -of_objects $net -filter "direction == [expr {$class eq "in" ? "output" : "input"}]"] {
            if {![string match $name/* [get_full_name $other]]} {
              set connected 1
            }
          }
        }
        if {$connected} {
          fail "no timed path for $group at $name"
        }
        lappend unconnected "$group at $name"
        continue
      }

      # The worst path through the pin on that edge. A tile view has no
      # arc on scan_en, so there the path ends unconstrained at the pin.
      set through [list -path_delay max -[dict get $best edge]_through [get_pins [dict get $best pin]]]
      set found [find_timing_paths {*}$through -group_path_count 1 -sort_by_slack]
      if {![llength $found] && $class eq "in"} {
        lappend through -unconstrained
        set found [find_timing_paths {*}$through -group_path_count 1]
      }
      if {![llength $found]} {
        fail "no timed path through [dict get $best pin]"
      }
      with_output_to_variable text {
        report_checks {*}$through -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits
      }
      puts $paths_file [format "%s %s %s/%s (%s): share %.1f ps by the pin's time" $group $name $name \
        [dict get $best port] [dict get $best edge] [dict get $best share]]
      puts $paths_file $text
      set entry [split_path [parse_path $text] [dict get $best pin] $class $tile_clock($name) $period]
      dict set entry pin_share [dict get $best share]
      foreach key {budget port edge pin} {
        dict set entry $key [dict get $best $key]
      }
      dict set entry group $group
      dict set entry class $class
      dict set entry tile $name
      if {$needs ne "" && $class eq "in"} {
        lset needs 0 [expr {[lindex $needs 0] - [dict get $entry uncertainty]}]
      }
      dict set entry largest_need $needs

      # The top's side as top-level pins, for the layout measures.
      set side [expr {$class eq "in" ? "before" : "after"}]
      set hops {}
      foreach hop [dict get $entry $side hops] {
        lassign $hop driver load delay
        lappend hops [list [top_pin $driver] [top_pin $load] $delay]
      }
      dict set entry top_hops $hops
      dict set entry tree_root ""
      if {$class eq "in" && [dict get $entry start_pin] ne "" && [top_pin [dict get $entry start_pin]] eq [dict get $entry start_pin]} {
        dict set entry tree_root [dict get $entry start_pin]
      } elseif {$class eq "in" && [dict get $entry input_time] ne ""} {
        dict set entry tree_root [dict get $entry start]
      } elseif {$class eq "out"} {
        dict set entry tree_root $name/[dict get $best port]
      }
      lappend entries $entry
    }
  }
  close $paths_file
}

# LAYOUT MEASURES
# Taken on the top's database for the paths of both sessions: each hop of
# the top's side from its driver to its load, the routed length of its
# net against the straight (Manhattan) distance, and the tree of buffers and
# inverters behind the launching register (in) or the tile's pin (out),
# with the tiles it reaches and their row and arm. The rows lie either side
# of the spine and the arms either side of the inner corner, the corner of
# the largest placement blockage (the notch).
proc db_point {pin} {
  set block [ord::get_db_block]
  set instance [instance_of $pin]
  if {$instance eq ""} {
    set term [$block findBTerm $pin]
    if {$term eq "NULL" || $term eq ""} {
      return ""
    }
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] [$term getNet]]
  }
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  set term [$inst findITerm [string range $pin [expr {[string length $instance] + 1}] end]]
  if {$term eq "NULL" || $term eq ""} {
    return ""
  }
  lassign [$term getAvgXY] valid x y
  if {!$valid} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$term getNet]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc routed_length {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return ""
  }
  return [expr {[$wire getLength] / 1000.0}]
}

proc wire_measures {hops} {
  set measured {}
  set routed 0.0
  set hop_straight 0.0
  set first ""
  set last ""
  set missing 0
  foreach hop $hops {
    lassign $hop driver load delay
    if {$driver eq "" || $load eq ""} {
      continue
    }
    set from [db_point $driver]
    set to [db_point $load]
    if {$from eq "" || $to eq ""} {
      fail "no place for the hop $driver -> $load in the database"
    }
    set net [lindex $from 2]
    set length [routed_length $net]
    if {$length eq ""} {
      incr missing
      set length 0.0
    }
    set distance [manhattan $from $to]
    lappend measured [list $driver $load [$net getName] $length $distance $delay]
    set routed [expr {$routed + $length}]
    set hop_straight [expr {$hop_straight + $distance}]
    if {$first eq ""} {
      set first $from
    }
    set last $to
  }
  if {$missing} {
    fail "$missing nets of the paths without routed wires"
  }
  set straight [expr {$first eq "" ? 0.0 : [manhattan $first $last]}]
  return [dict create hops $measured routed $routed hop_straight $hop_straight straight $straight]
}

proc fanout_tree {root} {
  global tiles tile_place
  set start [get_pins -quiet $root]
  if {$start eq ""} {
    set start [get_ports -quiet $root]
  }
  if {$start eq ""} {
    fail "no pin or port $root in the top"
  }
  set origin [db_point $root]
  set queue [list [list $start 0]]
  set seen {}
  set buffers 0
  set depth 0
  set reached {}
  set loads {}
  set kinds {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] current level
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set instance [get_full_name $cell]
      if {$instance in $tiles} {
        dict lappend reached $instance [get_full_name $load]
        continue
      }
      set ref [get_property $cell ref_name]
      if {[is_buffer $ref]} {
        if {![dict exists $seen $instance]} {
          dict set seen $instance 1
          incr buffers
          set depth [expr {max($depth, $level + 1)}]
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend queue [list $output [expr {$level + 1}]]
          }
        }
        continue
      }
      lappend loads [get_full_name $load]
      dict incr kinds [regsub {_ASAP7.*$} $ref ""]
    }
  }
  set rows {}
  set arms {}
  set distances {}
  dict for {instance pins} $reached {
    dict set rows [lindex $tile_place($instance) 0] 1
    dict set arms [lindex $tile_place($instance) 1] 1
    foreach pin $pins {
      set point [db_point $pin]
      if {$point ne "" && $origin ne ""} {
        lappend distances [manhattan $origin $point]
      }
    }
  }
  set box ""
  foreach pin $loads {
    set point [db_point $pin]
    if {$point eq ""} {
      continue
    }
    lassign $point x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  return [dict create buffers $buffers depth $depth tiles [dict keys $reached] pins [llength [concat {*}[dict values $reached]]] \
    rows [dict keys $rows] arms [dict keys $arms] loads [llength $loads] kinds $kinds load_box $box \
    nearest [expr {[llength $distances] ? [tcl::mathfunc::min {*}$distances] : ""}] \
    farthest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : ""}] \
    origin [lrange $origin 0 1]]
}

if {$step eq "views"} {
  set block [ord::get_db_block]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {$notch eq "" || $area > [lindex $notch 0]} {
      set notch [list $area [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
  }
  if {$notch eq ""} {
    fail "no placement blockage, so no inner corner"
  }
  lassign $notch area corner_x corner_y
  foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set tile_place($name) [list [expr {$y > $corner_y ? "north" : "south"}] [expr {$x > $corner_x ? "east" : "west"}] $x $y]
  }

  set trees {}
  set layout {}
  foreach {source list} [list flat [dict get $flat entries] views $entries] {
    foreach entry $list {
      set key [list $source [dict get $entry group] [dict get $entry tile]]
      set measures [wire_measures [dict get $entry top_hops]]
      set root [dict get $entry tree_root]
      if {$root ne ""} {
        if {![dict exists $trees $root]} {
          dict set trees $root [fanout_tree $root]
        }
        dict set measures tree [dict get $trees $root]
      } else {
        dict set measures tree ""
      }
      dict set layout $key $measures
    }
  }
}

# RESULT
if {$step in {flat views}} {
  set result [dict create period $period entries $entries tile_clock [array get tile_clock] unconnected $unconnected \
    inputs $inputs_used seconds [expr {([clock milliseconds] - $started) / 1000.0}]]
  if {$step eq "views"} {
    dict set result layout $layout
    dict set result places [array get tile_place]
    dict set result corner [list $corner_x $corner_y]
  }
  write_result $session $result
  foreach {group class patterns} $groups($mode) {
    set worst ""
    foreach entry $entries {
      if {[dict get $entry group] eq $group && ($worst eq "" || [dict get $entry share] - [dict get $entry budget] > [dict get $worst share] - [dict get $worst budget])} {
        set worst $entry
      }
    }
    puts [format "boundary paths %s %s: share %.1f ps of %.1f ps at %s/%s" $label $group [dict get $worst share] \
      [dict get $worst budget] [dict get $worst tile] [dict get $worst port]]
  }
  exit 0
}

# SUMMARY
# The report of each session, a line a component, and the summary. It fails
# on any session that did not write its result.
set label summary
set modes {func shift}
if {[info exists ::env(BOUNDARY_MODES)] && $::env(BOUNDARY_MODES) ne ""} {
  set modes $::env(BOUNDARY_MODES)
}
set missing {}
foreach mode $modes {
  foreach name {tile flat views} {
    set file $results/${mode}_${corner}_$name.result
    if {[file isfile $file] && [file size $file]} {
      set measured($mode,$name) [read_result ${mode}_${corner}_$name]
    } else {
      lappend missing ${mode}_${corner}_$name
    }
  }
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format "%.1f" $value]}]
}

proc line {out text value unit} {
  puts $out [format "  %-62s %9s %s" $text $value $unit]
}

# One entry's lines; $layout is its layout measures or empty.
proc write_entry {out entry layout period} {
  global class_name
  set class [dict get $entry class]
  set tile [dict get $entry tile]
  set pin $tile/[dict get $entry port]
  puts $out [format "%s, %s: %s (%s), share %.1f ps, budget %.1f ps, slack %s ps" [dict get $entry group] \
    $class_name($class) $pin [dict get $entry edge] [dict get $entry share] [dict get $entry budget] [ps [dict get $entry slack]]]
  puts $out "  from [dict get $entry start]"
  puts $out "  to   [dict get $entry end][expr {[dict get $entry unconstrained] ? " (unconstrained: no arc of the view on this pin)" : ""}]"
  if {abs([dict get $entry share] - [dict get $entry pin_share]) > 0.05} {
    puts $out [format "  note: the timer's time at the pin gives a share of %.1f ps; this path's %.1f ps" \
      [dict get $entry pin_share] [dict get $entry share]]
  }
  set mean [dict get $entry mean]
  set before [dict get $entry before]
  set after [dict get $entry after]
  line $out "tile's mean register clock" [ps $mean] ps
  if {$class eq "in"} {
    puts $out "  top's share"
    if {[dict get $entry launch_pin] eq ""} {
      line $out "  clock at the port reference (the input delay's start)" [ps [dict get $entry launch_clock]] ps
    } else {
      line $out "  launch clock at [dict get $entry launch_pin]" [ps [dict get $entry launch_clock]] ps
    }
    line $out "  launch skew (launch clock less the tile's mean)" [ps [expr {[dict get $entry launch_clock] - $mean}]] ps
    if {[dict get $entry input_delay] != 0} {
      line $out "  input delay (the top's port budget)" [ps [dict get $entry input_delay]] ps
      line $out "  input port driver" [ps [dict get $entry port_driver]] ps
    }
    if {[dict get $entry start_cell] ne ""} {
      line $out "  clock to output ([dict get $entry start_cell])" [ps [dict get $entry clock_to_output]] ps
    }
    line $out "  buffers and inverters, [dict get $before buffers] on the path" [ps [dict get $before buffer_delay]] ps
    line $out "  logic, [dict get $before logic] cells [join [dict get $before logic_cells] {, }]" [ps [dict get $before logic_delay]] ps
    line $out "  wire, [dict get $before wires] nets" [ps [dict get $before wire_delay]] ps
    line $out "  share (arrival at the pin less the tile's mean)" [ps [dict get $entry share]] ps
    puts $out "  tile's need"
    if {[dict get $entry unconstrained]} {
      puts $out "    not timed: the view has no arc on this pin"
    } else {
      line $out "  cells in the tile after the pin, [expr {[dict get $after buffers] + [dict get $after logic]}]" \
        [ps [expr {[dict get $after buffer_delay] + [dict get $after logic_delay]}]] ps
      line $out "  wire in the tile, [dict get $after wires] nets" [ps [dict get $after wire_delay]] ps
      line $out "  capture clock at [dict get $entry capture_pin]" [ps [dict get $entry capture_clock]] ps
      line $out "  capture skew (capture clock less the tile's mean)" [ps [expr {[dict get $entry capture_clock] - $mean}]] ps
      line $out "  [dict get $entry setup_kind] of the capture" [ps [dict get $entry setup]] ps
      line $out "  need (after the pin, setup, less the capture skew)" [ps [dict get $entry need]] ps
      line $out "uncertainty" [ps [dict get $entry uncertainty]] ps
      line $out "reconvergence credit" [ps [dict get $entry credit]] ps
      line $out "slack: period - uncertainty + credit - share - need" [ps [dict get $entry slack]] ps
    }
  } else {
    puts $out "  tile's need"
    line $out "  launch clock at [dict get $entry launch_pin]" [ps [dict get $entry launch_clock]] ps
    line $out "  launch skew (launch clock less the tile's mean)" [ps [expr {[dict get $entry launch_clock] - $mean}]] ps
    line $out "  clock to output ([dict get $entry start_cell])" [ps [dict get $entry clock_to_output]] ps
    line $out "  cells in the tile to the pin, [expr {[dict get $before buffers] + [dict get $before logic]}]" \
      [ps [expr {[dict get $before buffer_delay] + [dict get $before logic_delay]}]] ps
    line $out "  wire in the tile, [dict get $before wires] nets" [ps [dict get $before wire_delay]] ps
    line $out "  need (arrival at the pin less the tile's mean)" [ps [dict get $entry need]] ps
    puts $out "  top's share"
    line $out "  buffers and inverters, [dict get $after buffers] on the path" [ps [dict get $after buffer_delay]] ps
    line $out "  logic, [dict get $after logic] cells [join [dict get $after logic_cells] {, }]" [ps [dict get $after logic_delay]] ps
    line $out "  wire, [dict get $after wires] nets" [ps [dict get $after wire_delay]] ps
    line $out "  [dict get $entry setup_kind] of the capture" [ps [dict get $entry setup]] ps
    line $out "  capture clock at [dict get $entry capture_pin]" [ps [dict get $entry capture_clock]] ps
    line $out "  capture skew (capture clock less the tile's mean)" [ps [expr {[dict get $entry capture_clock] - $mean}]] ps
    line $out "  uncertainty" [ps [dict get $entry uncertainty]] ps
    line $out "  reconvergence credit" [ps [expr {-[dict get $entry credit]}]] ps
    line $out "  share (period less the required time at the pin after the mean)" [ps [dict get $entry share]] ps
    line $out "slack: period - share - need" [ps [dict get $entry slack]] ps
  }
  if {$layout eq ""} {
    puts $out "  layout: not measured"
    return
  }
  puts $out "  wire of the top's side, from the driver to the load of each net"
  foreach hop [dict get $layout hops] {
    lassign $hop driver load net length distance delay
    puts $out [format "    %-40s %8.1f um routed %8.1f um straight %7.1f ps  %s -> %s" $net $length $distance $delay $driver $load]
  }
  line $out "routed length of these nets" [ps [dict get $layout routed]] um
  line $out "straight distance, hop by hop" [ps [dict get $layout hop_straight]] um
  line $out "straight distance, first driver to last load" [ps [dict get $layout straight]] um
  set tree [dict get $layout tree]
  if {$tree eq ""} {
    return
  }
  if {$class eq "in"} {
    puts $out [format "  tree of the launching register or port at (%.1f, %.1f) um" {*}[dict get $tree origin]]
  } else {
    puts $out [format "  tree after the pin at (%.1f, %.1f) um" {*}[dict get $tree origin]]
  }
  line $out "buffers and inverters in the tree" [dict get $tree buffers] ""
  line $out "levels of buffers and inverters" [dict get $tree depth] ""
  if {[llength [dict get $tree tiles]]} {
    line $out "tile pins fed: [dict get $tree pins], tiles: [join [dict get $tree tiles] { }]" [llength [dict get $tree tiles]] tiles
    line $out "rows (either side of the spine): [join [dict get $tree rows] { and }]" [llength [dict get $tree rows]] ""
    line $out "arms (either side of the inner corner): [join [dict get $tree arms] { and }]" [llength [dict get $tree arms]] ""
    line $out "nearest tile pin fed, straight" [ps [dict get $tree nearest]] um
    line $out "farthest tile pin fed, straight" [ps [dict get $tree farthest]] um
  }
  set kinds [join [lmap {kind count} [dict get $tree kinds] {format "%d %s" $count $kind}] {, }]
  line $out "other loads: $kinds" [dict get $tree loads] ""
  if {[dict get $tree load_box] ne ""} {
    lassign [dict get $tree load_box] x0 y0 x1 y1
    line $out [format "loads within (%.1f, %.1f) to (%.1f, %.1f) um" $x0 $y0 $x1 $y1] [format "%.1f" [expr {$x1 - $x0 + $y1 - $y0}]] "um half perimeter"
  }
}

# A short line of an entry for the tables.
proc brief {entry layout} {
  set class [dict get $entry class]
  set mean [dict get $entry mean]
  set side [dict get $entry [expr {$class eq "in" ? "before" : "after"}]]
  set routed -
  set straight -
  set tree -
  if {$layout ne ""} {
    set routed [format "%.0f" [dict get $layout routed]]
    set straight [format "%.0f" [dict get $layout straight]]
    set measured [dict get $layout tree]
    if {$measured ne "" && $class eq "in"} {
      set tree [format "%d/%d" [dict get $measured buffers] [llength [dict get $measured tiles]]]
    } elseif {$measured ne ""} {
      set tree [format "%d/%d" [dict get $measured buffers] [dict get $measured loads]]
    }
  }
  if {$class eq "in"} {
    set skew [format "%.1f" [expr {[dict get $entry launch_clock] - $mean}]]
    set extra [expr {[dict get $entry input_delay] != 0 ? [format "+%.0f" [expr {[dict get $entry input_delay] + [dict get $entry port_driver]}]] : [ps [dict get $entry clock_to_output]]}]
    set tail [format "%7s %7s" [expr {[dict get $entry unconstrained] ? "-" : [ps [dict get $entry setup]]}] \
      [expr {[dict get $entry unconstrained] ? "-" : [ps [dict get $entry need]]}]]
  } else {
    set skew [format "%.1f" [expr {[dict get $entry capture_clock] - $mean}]]
    set extra [ps [dict get $entry setup]]
    set tail [format "%7s %7s" [ps [expr {[dict get $entry uncertainty] - [dict get $entry credit]}]] [ps [dict get $entry need]]]
  }
  set largest [dict get $entry largest_need]
  set largest [expr {$largest eq "" ? "-" : [format "%.1f %s" [lindex $largest 0] [lindex $largest 1]]}]
  return [format "%-8s %-16s %7.1f %7s %7s %3d %6.1f %6.1f %6.1f %5s %5s %s %7s %8s  %s" [dict get $entry tile] \
    [dict get $entry port] [dict get $entry share] $skew $extra [dict get $side buffers] [dict get $side buffer_delay] \
    [dict get $side logic_delay] [dict get $side wire_delay] $routed $straight $tail [ps [dict get $entry slack]] $tree $largest]
}

set summary_lines {}
set windows {}
foreach mode $modes {
  if {![info exists measured($mode,views)] && ![info exists measured($mode,flat)]} {
    continue
  }
  foreach session {flat views} {
    if {![info exists measured($mode,$session)]} {
      continue
    }
    set result $measured($mode,$session)
    set layout_source [expr {[info exists measured($mode,views)] ? [dict get $measured($mode,views) layout] : {}}]
    set out [open $results/${mode}_${corner}_$session.txt w]
    puts $out "Boundary paths in $mode at $corner, setup, $session_name($session)"
    puts $out ""
    puts $out "inputs: [join [dict get $result inputs] {, }]"
    if {[info exists measured($mode,tile)]} {
      set tile $measured($mode,tile)
      puts $out [format "tile alone: the clock reaches its %d registers %.1f ps after its pin, on average (%s)" \
        [dict get $tile registers] [dict get $tile insertion] [join [dict get $tile inputs] {, }]]
    }
    puts $out [format "period %.1f ps; session %.0f s; times in ps, lengths in um" [dict get $result period] [dict get $result seconds]]
    if {[llength [dict get $result unconnected]]} {
      puts $out "no path, the top leaves the pins unconnected: [join [dict get $result unconnected] {, }]"
    }
    if {[info exists measured($mode,views)]} {
      lassign [dict get $measured($mode,views) corner] x y
      puts $out [format "inner corner at (%.1f, %.1f) um; rows: %s" $x $y \
        [join [lmap {name place} [dict get $measured($mode,views) places] {format "%s %s %s" $name {*}[lrange $place 0 1]}] {, }]]
    }
    foreach {group class patterns} $groups($mode) {
      set list [lsearch -all -inline -index 1 [lmap entry [dict get $result entries] {list [dict get $entry tile] [dict get $entry group] $entry}] $group]
      set worst ""
      foreach item $list {
        set entry [lindex $item 2]
        if {$worst eq "" || [dict get $entry share] - [dict get $entry budget] > [dict get $worst share] - [dict get $worst budget]} {
          set worst $entry
        }
      }
      set key [list $session $group [dict get $worst tile]]
      set layout [expr {[dict exists $layout_source $key] ? [dict get $layout_source $key] : ""}]
      puts $out ""
      puts $out [string repeat = 78]
      write_entry $out $worst $layout [dict get $result period]

      # The plan's test of one budget for the group, with 20 ps margins:
      # every pin's share plus the margin at most the budget, and the budget
      # at most the period less the uncertainty, the pin's need and the
      # margin. The needs are the tile's as laid out here.
      set need ""
      foreach item $list {
        set candidate [dict get [lindex $item 2] largest_need]
        if {$candidate ne "" && ($need eq "" || [lindex $candidate 0] > [lindex $need 0])} {
          set need [concat $candidate [list [dict get [lindex $item 2] tile]]]
        }
      }
      set low [expr {[dict get $worst share] + 20.0}]
      if {$need ne ""} {
        lassign $need value port edge tile_name
        set high [expr {[dict get $result period] - 25.0 - $value - 20.0}]
        if {[dict get $worst uncertainty] > 0} {
          set high [expr {[dict get $result period] - [dict get $worst uncertainty] - $value - 20.0}]
        }
        puts $out [format "  largest need of the group%s: %.1f ps at %s/%s (%s)" \
          [expr {$class eq "in" ? ", less the reconvergence credit" : ""}] $value $tile_name $port $edge]
        puts $out [format "  one budget for the group with 20 ps margins: at least %.1f ps, at most %.1f ps: %s" $low $high \
          [expr {$low <= $high ? "fits" : "no budget"}]]
        lappend windows [list $mode $group $session $low $high]
      } else {
        puts $out "  largest need of the group: not timed"
        lappend windows [list $mode $group $session $low ""]
      }
      puts $out ""
      puts $out "  the worst pin of each tile (skew: launch or capture clock less the tile's mean; buf: buffers and"
      puts $out "  inverters on the top's side and their delay; routed and strt: routed length of its nets and the"
      puts $out "  straight distance; tree: its buffers and the tiles fed (b/t) or the loads after the pin (b/l);"
      puts $out "  largest need: the tile's need at its pin of the group that needs the most, on the way in less"
      puts $out "  the reconvergence credit):"
      if {$class eq "in"} {
        puts $out [format "  %-8s %-16s %7s %7s %7s %3s %6s %6s %6s %5s %5s %7s %7s %7s %8s" tile pin share "l.skew" c2q buf "ps" logic wire \
          routed strt setup need slack "tree b/t" "  largest need"]
      } else {
        puts $out [format "  %-8s %-16s %7s %7s %7s %3s %6s %6s %6s %5s %5s %7s %7s %7s %8s" tile pin share "c.skew" setup buf "ps" logic wire \
          routed strt "unc-cr" need slack "tree b/l" "  largest need"]
      }
      foreach item $list {
        set entry [lindex $item 2]
        set key [list $session $group [dict get $entry tile]]
        puts $out "  [brief $entry [expr {[dict exists $layout_source $key] ? [dict get $layout_source $key] : ""}]]"
      }
      lappend summary_lines [list $mode $group $session $worst $layout]
    }
    close $out
  }
}

# SUMMARY TABLE
set out [open $results/summary.txt w]
puts $out "Boundary paths at $corner, setup: the worst pin of each group and where the top's share goes"
puts $out ""
puts $out "share: on the way in the arrival at the tile's pin after the tile's mean register clock; on the way"
puts $out "out the period less the required time at the pin after that mean. skew: launch (in) or capture"
puts $out "(out) clock less the tile's mean. buf: buffers and inverters on the top's side, count and delay."
puts $out "logic: other cells there. wire: wire delay there, routed length of its nets and the straight"
puts $out "distance from the first driver to the last load. setup: the capture's. Times in ps, lengths in um."
puts $out ""
puts $out [format "%-5s %-11s %-5s %-24s %6s %6s %6s %3s %6s %6s %6s %5s %5s %6s %6s" mode group tiles pin share skew c2q buf "ps" logic \
  wire routed strt setup need]
foreach item $summary_lines {
  lassign $item mode group session entry layout
  set class [dict get $entry class]
  set side [dict get $entry [expr {$class eq "in" ? "before" : "after"}]]
  set mean [dict get $entry mean]
  set skew [expr {$class eq "in" ? [dict get $entry launch_clock] - $mean : [dict get $entry capture_clock] - $mean}]
  set c2q [expr {$class eq "in" ? [ps [dict get $entry clock_to_output]] : "-"}]
  if {[dict get $entry input_delay] != 0} {
    set c2q [format "+%.0f" [expr {[dict get $entry input_delay] + [dict get $entry port_driver]}]]
  }
  set setup [expr {[dict get $entry unconstrained] ? "-" : [ps [dict get $entry setup]]}]
  set routed [expr {$layout eq "" ? "-" : [format "%.0f" [dict get $layout routed]]}]
  set straight [expr {$layout eq "" ? "-" : [format "%.0f" [dict get $layout straight]]}]
  set text [format "%-5s %-11s %-5s %-24s %6.1f %6.1f %6s %3d %6.1f %6.1f %6.1f %5s %5s %6s %6s" $mode $group $session \
    [dict get $entry tile]/[dict get $entry port] [dict get $entry share] $skew $c2q [dict get $side buffers] \
    [dict get $side buffer_delay] [dict get $side logic_delay] [dict get $side wire_delay] $routed $straight \
    $setup [expr {[dict get $entry unconstrained] ? "-" : [ps [dict get $entry need]]}]]
  puts $out $text
  puts "boundary paths: $text"
}
puts $out ""
puts $out "One budget for each group with 20 ps margins (the plan's test, on the needs of these layouts): at"
puts $out "least the worst share and the margin, at most the period less the uncertainty, the largest need"
puts $out "(on the way in less the reconvergence credit) and the margin."
puts $out [format "%-5s %-11s %-5s %9s %9s" mode group tiles "at least" "at most"]
foreach item $windows {
  lassign $item mode group session low high
  puts $out [format "%-5s %-11s %-5s %9.1f %9s %s" $mode $group $session $low [ps $high] \
    [expr {$high eq "" ? "need not timed" : ($low <= $high ? "" : "no budget")}]]
}
puts $out ""
foreach mode $modes {
  foreach name {tile flat views} {
    if {[info exists measured($mode,$name)]} {
      puts $out [format "session %s_%s_%s: %.0f s" $mode $corner $name [dict get $measured($mode,$name) seconds]]
    }
  }
}
close $out
puts "  reports: $results/summary.txt and $results/MODE_${corner}_SESSION.txt"
if {[llength $missing]} {
  fail "no result from [join $missing {, }]"
}
exit 0
