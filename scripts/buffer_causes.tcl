# SETTINGS
# One level's final database, its extracted parasitics and the grade's
# functional SDC, with setup at SS and hold at FF. Every buffer and inverter
# whose name is not in the synthesized netlist is given one cause.
set level $::env(BUFFERS_LEVEL)
set odb $::env(BUFFERS_ODB)
set spef $::env(BUFFERS_SPEF)
set sdc $::env(BUFFERS_SDC)
set rtl_netlist $::env(BUFFERS_NETLIST)
set summary $::env(BUFFERS_SUMMARY)
set report $::env(BUFFERS_REPORT)
set platform $::env(PLATFORM_DIR)
set macro_lefs [expr {[info exists ::env(BUFFERS_MACRO_LEFS)] ? $::env(BUFFERS_MACRO_LEFS) : ""}]
set activity [expr {[info exists ::env(BUFFERS_ACTIVITY)] ? $::env(BUFFERS_ACTIVITY) : ""}]
set scope [expr {[info exists ::env(BUFFERS_SCOPE)] ? $::env(BUFFERS_SCOPE) : ""}]
set far_um [expr {[info exists ::env(BUFFERS_FAR_UM)] ? $::env(BUFFERS_FAR_UM) : 30.0}]
set many_loads [expr {[info exists ::env(BUFFERS_MANY_LOADS)] ? $::env(BUFFERS_MANY_LOADS) : 8}]
set min_annotated_pct 80.0
set csv [file rootname $report].csv
file delete $report $csv

proc fail {message} {
  global level
  puts "buffer causes $level: $message FAIL"
  exit 1
}

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

foreach file [list $odb $spef $sdc $rtl_netlist $summary {*}$macro_lefs] {
  need $file
}
foreach corner {SS FF} {
  set macro_libs($corner) [expr {[info exists ::env(BUFFERS_MACRO_LIBS_$corner)] ? $::env(BUFFERS_MACRO_LIBS_$corner) : ""}]
  foreach file $macro_libs($corner) {
    need $file
  }
}
if {$activity ne ""} {
  need $activity
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $macro_lefs {
  read_lef $file
}
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${corner}_nldm_${date}.lib.gz
    }
  }
  foreach vt {RVT LVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach file $macro_libs($corner) {
    read_liberty -corner $corner $file
  }
}

# DESIGN
read_db $odb
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RTL NETLIST
# Buffers and inverters of the synthesized netlist, by instance name. A
# resized one keeps its name, so it still counts as the netlist's own.
set rtl_buffers [dict create]
set handle [open $rtl_netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*((?:BUF|INV|HB|CKINV)\S*)\s+\\?(\S+)\s*\(} $line -> master name]} {
    dict set rtl_buffers $name $master
  }
}
close $handle
if {![dict size $rtl_buffers]} {
  fail "no buffer or inverter in $rtl_netlist"
}

# BUFFERS
# The flow's stage report counts BUF and HB cells as buffers; inverters are
# counted here too.
proc is_buffer_master {name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $name]
}

set all_buffers 0
set flow_buffers 0
set rtl_kept 0
set added {}
set added_set [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_buffer_master $master]} {
    continue
  }
  incr all_buffers
  if {[regexp {^(BUF|HB)} $master]} {
    incr flow_buffers
  }
  if {[dict exists $rtl_buffers [$inst getName]]} {
    incr rtl_kept
  } else {
    lappend added $inst
    dict set added_set [$inst getName] 1
  }
}
set rtl_removed [expr {[dict size $rtl_buffers] - $rtl_kept}]

# The flow's own count of the same database must agree.
set handle [open $summary]
set summary_text [read $handle]
close $handle
if {![regexp {cells \d+ \(buffers (\d+)\)} $summary_text -> summary_buffers]} {
  fail "no buffer count in $summary"
}
if {$summary_buffers != $flow_buffers} {
  fail "BUF and HB cells do not add up: $flow_buffers in $odb, $summary_buffers in $summary"
}

# STAGES
# BUFFERS_STAGE_DEFS lists earlier stages' DEFs in flow order; a buffer was
# added in the first stage whose DEF holds its name, else in the final one.
set stage_defs [expr {[info exists ::env(BUFFERS_STAGE_DEFS)] ? $::env(BUFFERS_STAGE_DEFS) : ""}]
set stage_of [dict create]
foreach file $stage_defs {
  need $file
  set stage [file rootname [file tail $file]]
  set handle [open $file]
  set inside 0
  set found 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) (\S+)} $line -> name master] && [is_buffer_master $master]} {
      set name [regsub -all {\\(.)} $name {\1}]
      incr found
      if {[dict exists $added_set $name] && ![dict exists $stage_of $name]} {
        dict set stage_of $name $stage
      }
    }
  }
  close $handle
  if {!$found} {
    fail "no buffer or inverter in the components of $file"
  }
}

# CONNECTIVITY
# A chain is a tree of added buffers and inverters. Its root is the first
# driver upstream that is not one of them (a cell of the netlist, a macro
# or a port), and its loads are the first pins downstream that are not.
proc is_added {inst} {
  global added_set
  return [dict exists $added_set [$inst getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {0 0}
  }
  set box [[lindex $pins 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_center [$iterm getInst]]
  }
  return [list $x $y]
}

# The root of a net: {kind name x y}, kind cell, macro, port or none.
proc net_root {net} {
  global root_memo
  if {$net eq "NULL"} {
    return {none - 0 0}
  }
  set key [$net getName]
  if {[info exists root_memo($key)]} {
    return $root_memo($key)
  }
  set result {none - 0 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list port [$bterm getName] {*}[bterm_center $bterm]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_added $inst]} {
      set result [net_root [[input_iterm $inst] getNet]]
    } else {
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
      set result [list $kind "[$inst getName]/[[$iterm getMTerm] getName]" {*}[iterm_center $iterm]]
    }
  }
  set root_memo($key) $result
  return $result
}

# The first driver upstream through every buffer and inverter, the
# netlist's own included: the register or gate whose signal the chain carries.
proc net_source {net} {
  if {$net eq "NULL"} {
    return "-"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer_master [[$inst getMaster] getName]] && [input_iterm $inst] ne "NULL"} {
      return [net_source [[input_iterm $inst] getNet]]
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return "-"
}

# The loads of a net through added buffers: a list of {iterm-or-port x y}.
proc net_loads {net} {
  global load_memo
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists load_memo($key)]} {
    return $load_memo($key)
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_added $inst]} {
      lappend loads {*}[net_loads [[output_iterm $inst] getNet]]
    } else {
      lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" {*}[iterm_center $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list [$bterm getName] {*}[bterm_center $bterm]]
    }
  }
  set load_memo($key) $loads
  return $loads
}

# The net that the chain's root drives.
proc root_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_added [$iterm getInst]]} {
      return [root_net [[input_iterm [$iterm getInst]] getNet]]
    }
  }
  return $net
}

# Whether a chain's loads include an output port.
proc loads_port {loads} {
  foreach load $loads {
    if {[string first / [lindex $load 0]] < 0} {
      return 1
    }
  }
  return 0
}

proc net_has_port {net direction} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $direction} {
      return 1
    }
  }
  return 0
}

proc wire_um {net} {
  global dbu
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  return [expr {double([[$net getWire] getLength]) / $dbu}]
}

# The bus of a pin or register name: bit indices and cell suffixes dropped.
proc bus_of {name} {
  regsub {\$_[A-Z_]+_$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}

proc name_prefix {name} {
  if {[dict exists $::rtl_buffers $name]} {
    return "netlist"
  }
  foreach pattern {
    {^(tile_clock_delay)} {^(clkbuf)} {^(tile_scan_enable)} {^(scan_enable_buffer)} {^(scan_out_buffer)}
    {^(eco_timing_slew)} {^(eco_slew)} {^(route_slew)} {^(eco)_} {^(spare)_} {^(rebuffer)} {^(hold)}
    {^(max_length)} {^(load_slew)} {^(split)} {^(remap)} {^(input)} {^(output)} {^(clone)}
  } {
    if {[regexp $pattern $name -> prefix]} {
      return $prefix
    }
  }
  return "other name"
}

# CAUSES
# In this order: clock tree, scan enable tree, spare cells, port buffers,
# hold, ECO, then by the chain's shape. Hold goes by name alone: once the
# route stage allows the hold cells, rebuffering also uses HB1xp67 as a
# repeater on long wires, where removing it would not help hold. A chain whose root drives many loads
# through it is fan-out; one with few loads of which this buffer's lie far
# from the root is a long wire; the rest are short nets with few loads, on
# which setup repair isolated a load or restructured logic.
set causes {clock_tree scan_enable spare port hold eco fanout long_wire other}
array set cause_title {
  clock_tree  "clock tree"
  scan_enable "scan enable tree"
  spare       "spare cells (unconnected)"
  port        "port buffers"
  hold        "hold"
  eco         "ECO and route-stage limit buffers"
  fanout      "fan-out"
  long_wire   "long wire"
  other       "other (short net, few loads)"
}

set rows {}
foreach inst $added {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set prefix [name_prefix $name]
  set in_net [[input_iterm $inst] getNet]
  set out_iterm [output_iterm $inst]
  set out_net [expr {$out_iterm eq "NULL" ? "NULL" : [$out_iterm getNet]}]
  lassign [net_root $in_net] root_kind root_name root_x root_y
  set loads [net_loads $out_net]
  set tree_loads [expr {$root_kind eq "none" ? [llength $loads] : [llength [net_loads $in_net]]}]
  if {$root_kind ne "none"} {
    set tree_loads [llength [net_loads [root_net $in_net]]]
  }
  set distance 0.0
  foreach load $loads {
    lassign $load - x y
    set distance [expr {max($distance, double(abs($x - $root_x) + abs($y - $root_y)) / $dbu)}]
  }
  set clock [expr {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK"}]

  if {$clock || [string match clkbuf* $name] || [string match tile_clock_delay* $name]} {
    set cause clock_tree
  } elseif {$root_kind eq "port" && [regexp {^scan_en$} $root_name]} {
    set cause scan_enable
  } elseif {$prefix eq "spare" && ![llength $loads]} {
    set cause spare
  } elseif {($prefix eq "input" && $root_kind eq "port") || \
            ($prefix in {output scan_out_buffer} && [loads_port $loads])} {
    set cause port
  } elseif {$prefix eq "hold"} {
    set cause hold
  } elseif {$prefix in {eco_slew eco_timing_slew route_slew eco}} {
    set cause eco
  } elseif {$tree_loads >= $many_loads} {
    set cause fanout
  } elseif {$distance >= $far_um} {
    set cause long_wire
  } else {
    set cause other
  }
  lassign [inst_center $inst] x y
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "final"}]
  set class [expr {[string match HB* $master] ? "HB" : ([regexp {^(INV|CKINV)} $master] ? "INV" : "BUF")}]
  set source [net_source $in_net]
  lappend rows [dict create source $source name $name master $master class $class stage $stage prefix $prefix cause $cause root $root_name root_kind $root_kind \
    loads [llength $loads] tree_loads $tree_loads distance $distance wire [wire_um $out_net] area $area \
    x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}] group "" power 0.0]
}

# HOLD PATHS
# Each hold buffer's worst path at FF (hold) and at SS (setup), its
# endpoint kind and the tile or port pin group on it. The hold buffers'
# own cell delays on that path show what the path would keep without them.
proc pin_owner {pin_name} {
  set split [string last / $pin_name]
  if {$split < 0} {
    return [list port $pin_name]
  }
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set pin [string range $pin_name [expr {$split + 1}] end]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return [list unknown $pin_name]
  }
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x128"} {
    return [list memory $pin $inst_name]
  }
  if {[$master isBlock]} {
    return [list tile $pin $inst_name]
  }
  if {[string match ICG* [$master getName]]} {
    return [list gate $pin $inst_name]
  }
  if {[$master isSequential]} {
    return [list register $pin $inst_name]
  }
  return [list cell $pin $inst_name]
}

proc hold_group {start end} {
  lassign [pin_owner $end] end_kind end_pin end_inst
  lassign [pin_owner $start] start_kind start_pin start_inst
  switch $end_kind {
    tile {
      return [list "tile input" [bus_of $end_pin] $end_inst]
    }
    memory {
      return [list "memory input" [bus_of $end_pin] $end_inst]
    }
    port {
      return [list "output port" [bus_of $end_pin] -]
    }
    gate {
      return [list "clock gate enable" [bus_of $end_inst] -]
    }
    register {
      set hop [expr {$end_pin eq "SI" ? " (scan hop)" : ""}]
      switch $start_kind {
        tile {
          return [list "register$hop" "from tile [bus_of $start_pin]" $start_inst]
        }
        memory {
          return [list "register$hop" "from memory [bus_of $start_pin]" $start_inst]
        }
        port {
          return [list "register$hop" "from port [bus_of $start_pin]" -]
        }
        default {
          return [list "register$hop" "from register" -]
        }
      }
    }
  }
  return [list "other" "$end_kind [bus_of $end_pin]" -]
}

set hold_set [dict create]
foreach row $rows {
  if {[dict get $row cause] eq "hold"} {
    dict set hold_set [dict get $row name] 1
  }
}
set untimed 0
set index 0
foreach row $rows {
  if {[dict get $row cause] ne "hold"} {
    incr index
    continue
  }
  set name [dict get $row name]
  set input [get_pins -quiet $name/A]
  set ends [expr {$input eq "" ? {} : [find_timing_paths -through $input -path_delay min -scenes FF]}]
  if {![llength $ends]} {
    # No timed hold path: the loads say where it ends.
    incr untimed
    set first [lindex [net_loads [[output_iterm [$block findInst $name]] getNet]] 0 0]
    lassign [pin_owner $first] kind pin
    dict set row group [list "untimed" "$kind [bus_of $pin]" -]
    dict set row hold_slack {}
    lset rows $index $row
    incr index
    continue
  }
  set end [lindex $ends 0]
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set own 0.0
  set chain 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set previous_inst [string range $previous_pin 0 [expr {[string last / $previous_pin] - 1}]]
      if {[string match */Y $pin] && [string match */A $previous_pin] && \
          [string range $pin 0 end-2] eq $previous_inst && [dict exists $::hold_set $previous_inst]} {
        set delay [expr {$arrival - $previous_arrival}]
        set chain [expr {$chain + $delay}]
        if {$previous_inst eq $name} {
          set own $delay
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set setup_ends [find_timing_paths -through $input -path_delay max -scenes SS]
  set setup [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : {}}]
  dict set row group [hold_group $start_pin $end_pin]
  dict set row hold_slack $slack
  dict set row hold_chain $chain
  dict set row hold_own $own
  dict set row setup_slack $setup
  dict set row start $start_pin
  dict set row end $end_pin
  lset rows $index $row
  incr index
}

# ACTIVITY
# As the power ratios read it: each net's toggle density and duty from the
# activity file goes to its driving pins. BUFFERS_SCOPE names the level's
# instance under the bench's DUT (empty for the top).
set annotated_pins [dict create]
set power_note "no activity file given: power not counted"
if {$activity ne ""} {
  set scope_parts [expr {$scope eq "" ? {} : [split $scope /]}]
  set depth [llength $scope_parts]
  set channel [open $activity]
  set scopes {}
  set duration 0
  set timescale 1
  while {[gets $channel line] >= 0} {
    if {[regexp {^\(TIMESCALE (\d+) ps\)} $line -> timescale]} {
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend scopes [regsub -all {\\([^][])} $name {\1}]
    } elseif {$line eq "(NET"} {
      lappend scopes {}
    } elseif {$line eq ")"} {
      set scopes [lrange $scopes 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
      set path [concat [lrange [lsearch -all -inline -not -exact $scopes {}] 2 end] [regsub -all {\\([^][])} $name {\1}]]
      if {[lrange $path 0 [expr {$depth - 1}]] ne $scope_parts} {
        continue
      }
      set path [join [lrange $path $depth end] /]
      if {!$duration} {
        fail "activity line before the duration in $activity"
      }
      set density [expr {double($toggles) / ($duration * $timescale)}]
      set duty [expr {double($high) / $duration}]
      set net [get_nets -quiet $path]
      set pins {}
      if {$net ne ""} {
        foreach pin [sta::net_connected_pins_sorted $net] {
          if {![get_property $pin is_hierarchical] && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend pins [string map {[ \\[ ] \\]} [get_full_name $pin]]
          }
        }
      }
      if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
        foreach pin $pins {
          dict set annotated_pins [string map {\\[ [ \\] ]} $pin] 1
        }
      }
    } elseif {[string match "(*" $line] && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE)} $line]} {
      fail "unparsed activity line: $line"
    }
  }
  close $channel
  if {!$duration} {
    fail "no duration in $activity"
  }
  set power_note "power at SS from [file tail $activity], scope [expr {$scope eq {} ? {top} : $scope}]"
}

# POWER
# Each added buffer's power at SS, one report for all of them.
set annotated 0
if {$activity ne "" && [llength $rows]} {
  set names [lmap row $rows { dict get $row name }]
  with_output_to_variable power_json {report_power -instances [get_cells $names] -scene SS -format json -digits 6}
  set power [dict create]
  foreach {all name total} [regexp -all -inline {"name": "([^"]+)",[^\}]*?"total": ([-0-9.eE+]+)} $power_json] {
    dict set power $name $total
  }
  set index 0
  foreach row $rows {
    set name [dict get $row name]
    if {![dict exists $power $name]} {
      fail "no power reported for $name"
    }
    dict set row power [expr {1e3 * [dict get $power $name]}]
    set output [output_iterm [$block findInst $name]]
    if {$output ne "NULL" && [dict exists $annotated_pins "$name/[[$output getMTerm] getName]"]} {
      incr annotated
      dict set row annotated 1
    } else {
      dict set row annotated 0
    }
    lset rows $index $row
    incr index
  }
  set annotated_pct [expr {100.0 * $annotated / [llength $rows]}]
  append power_note [format ", activity on %d of %d added buffers' outputs (%.1f%%), the rest at the default activity" \
    $annotated [llength $rows] $annotated_pct]
  if {$annotated_pct < $min_annotated_pct} {
    fail [format "activity on %.1f%% of the added buffers' outputs, under %.0f%%" $annotated_pct $min_annotated_pct]
  }
}

# TOTALS
foreach cause $causes {
  set cause_count($cause) 0
  set cause_area($cause) 0.0
  set cause_mw($cause) 0.0
  set cause_wire($cause) 0.0
}
set prefixes [dict create]
set classes [dict create]
set stages [dict create]
foreach row $rows {
  set cause [dict get $row cause]
  incr cause_count($cause)
  set cause_area($cause) [expr {$cause_area($cause) + [dict get $row area]}]
  set cause_mw($cause) [expr {$cause_mw($cause) + [dict get $row power]}]
  set cause_wire($cause) [expr {$cause_wire($cause) + [dict get $row wire]}]
  dict incr prefixes "[dict get $row prefix]|$cause"
  dict incr classes "$cause|[dict get $row class]"
  dict incr stages "$cause|[dict get $row stage]"
}
set sum 0
foreach cause $causes {
  incr sum $cause_count($cause)
}
if {$sum != [llength $added] || $sum + $rtl_kept != $all_buffers} {
  fail "the causes do not add up: $sum by cause, [llength $added] added, $rtl_kept of the netlist, $all_buffers in all"
}

# REPORT
set out [open $report w]
proc put {text} {
  global out
  puts $out $text
}
proc share {part whole} {
  expr {$whole ? 100.0 * $part / $whole : 0.0}
}
set total_area 0.0
set total_mw 0.0
foreach cause $causes {
  set total_area [expr {$total_area + $cause_area($cause)}]
  set total_mw [expr {$total_mw + $cause_mw($cause)}]
}
put "buffers and inverters of $level by cause"
put "database $odb"
put "parasitics $spef, constraints $sdc, setup at SS, hold at FF"
put "netlist $rtl_netlist"
put $power_note
put [format "thresholds: fan-out at %d or more loads on the root's tree, long wire at %.1f um or more from the root" $many_loads $far_um]
put ""
put [format "buffers and inverters in the database: %d (BUF and HB %d, as the flow's stage report counts)" $all_buffers $flow_buffers]
put [format "of the synthesized netlist: %d kept of %d (%d removed or replaced by repair)" $rtl_kept [dict size $rtl_buffers] $rtl_removed]
put [format "added after synthesis: %d" [llength $added]]
put ""
put [format "%-36s %7s %7s %10s %7s %10s %7s %10s" cause count share "area um2" share "power mW" share "wire um"]
foreach cause $causes {
  put [format "%-36s %7d %6.1f%% %10.2f %6.1f%% %10.4f %6.1f%% %10.1f" $cause_title($cause) $cause_count($cause) \
    [share $cause_count($cause) $sum] $cause_area($cause) [share $cause_area($cause) $total_area] $cause_mw($cause) [share $cause_mw($cause) $total_mw] $cause_wire($cause)]
}
put [format "%-36s %7d %7s %10.2f %7s %10.4f" total $sum "" $total_area "" $total_mw]
put ""
put "by cell kind and by the stage that added them"
set stage_names [concat [lmap file $stage_defs { file rootname [file tail $file] }] final]
put [format "  %-36s %6s %6s %6s   %s" cause BUF INV HB [join [lmap stage $stage_names { format %8s $stage }] ""]]
foreach cause $causes {
  set line [format "  %-36s" $cause_title($cause)]
  foreach class {BUF INV HB} {
    append line [format " %6d" [expr {[dict exists $classes $cause|$class] ? [dict get $classes $cause|$class] : 0}]]
  }
  append line "  "
  foreach stage $stage_names {
    append line [format " %7d" [expr {[dict exists $stages $cause|$stage] ? [dict get $stages $cause|$stage] : 0}]]
  }
  put $line
}
put ""
put "by name prefix and cause"
foreach key [lsort [dict keys $prefixes]] {
  lassign [split $key |] prefix cause
  put [format "  %-22s %-36s %6d" $prefix $cause_title($cause) [dict get $prefixes $key]]
}
puts [format "buffer causes %s: %d added buffers and inverters, %.2f um2, %.4f mW" $level $sum $total_area $total_mw]
foreach cause $causes {
  puts [format "buffer causes %s: %-36s %6d %10.2f um2 %10.4f mW" $level $cause_title($cause) $cause_count($cause) $cause_area($cause) $cause_mw($cause)]
}

# Chains of the fan-out and long-wire causes by the root's bus.
foreach cause {fanout long_wire other eco} {
  set roots [dict create]
  set distances {}
  set loads {}
  foreach row $rows {
    if {[dict get $row cause] ne $cause} {
      continue
    }
    set bus [bus_of [string map {\\ {}} [dict get $row source]]]
    dict set roots $bus [expr {[dict exists $roots $bus] ? [dict get $roots $bus] + 1 : 1}]
    lappend distances [dict get $row distance]
    lappend loads [dict get $row tree_loads]
  }
  if {![llength $distances]} {
    continue
  }
  set distances [lsort -real $distances]
  set loads [lsort -integer $loads]
  set middle [expr {[llength $distances] / 2}]
  put ""
  put [format "%s: %d buffers, root to their farthest load median %.1f um (largest %.1f um), loads on the root's tree median %d (largest %d)" \
    $cause_title($cause) [llength $distances] [lindex $distances $middle] [lindex $distances end] [lindex $loads $middle] [lindex $loads end]]
  put "  sources with the most buffers (bus of the register, gate or port upstream of the chain, through every buffer and inverter):"
  set listed 0
  foreach {bus number} [lsort -stride 2 -index 1 -integer -decreasing $roots] {
    put [format "    %6d  %s" $number $bus]
    if {[incr listed] == 12} {
      break
    }
  }
}

# Distance from the root for every buffer off the clock, scan enable and
# spare causes, as a check on the long-wire threshold.
set bins {5 10 20 30 45 60 90 120 1e9}
foreach bin $bins {
  set histogram($bin) 0
}
foreach row $rows {
  if {[dict get $row cause] in {clock_tree scan_enable spare port}} {
    continue
  }
  foreach bin $bins {
    if {[dict get $row distance] < $bin} {
      incr histogram($bin)
      break
    }
  }
}
put ""
put "root to farthest load, buffers of the hold, ECO, fan-out, long-wire and other causes:"
set low 0
foreach bin $bins {
  put [format "  %5s to %5s um %6d" $low [expr {$bin > 1e8 ? "" : $bin}] $histogram($bin)]
  set low $bin
}

# Hold groups.
put ""
put "hold: $cause_count(hold) buffers, $untimed without a timed hold path in this mode"
put "  slack: the worst hold path through the buffer at FF; without: that slack less the hold buffers' cell delays on"
put "  the path; setup: the worst setup path through it at SS (ps)"
set groups [dict create]
foreach row $rows {
  if {[dict get $row cause] ne "hold"} {
    continue
  }
  lassign [dict get $row group] kind bus where
  set key "$kind|$bus"
  set entry [expr {[dict exists $groups $key] ? [dict get $groups $key] : [dict create count 0 area 0.0 power 0.0 \
    worst_without {} worst_slack {} worst_setup {} met_without 0 places {}]}]
  dict incr entry count
  dict set entry area [expr {[dict get $entry area] + [dict get $row area]}]
  dict set entry power [expr {[dict get $entry power] + [dict get $row power]}]
  if {$where ne "-" && [lsearch -exact [dict get $entry places] $where] < 0} {
    dict lappend entry places $where
  }
  if {[dict get $row hold_slack] ne ""} {
    set without [expr {[dict get $row hold_slack] - [dict get $row hold_chain]}]
    if {$without >= 0} {
      dict incr entry met_without
    }
    foreach {field value} [list worst_without $without worst_slack [dict get $row hold_slack] worst_setup [dict get $row setup_slack]] {
      if {$value ne "" && ([dict get $entry $field] eq "" || $value < [dict get $entry $field])} {
        dict set entry $field $value
      }
    }
  }
  dict set groups $key $entry
}
put [format "  %-22s %-30s %6s %9s %9s %8s %8s %8s %6s  %s" "ends at" group count "area um2" "power mW" slack without setup "met" where]
foreach key [lsort [dict keys $groups]] {
  lassign [split $key |] kind bus
  set entry [dict get $groups $key]
  set fields {}
  foreach field {worst_slack worst_without worst_setup} {
    lappend fields [expr {[dict get $entry $field] eq "" ? "-" : [format %.1f [dict get $entry $field]]}]
  }
  put [format "  %-22s %-30s %6d %9.2f %9.4f %8s %8s %8s %6d  %s" $kind $bus [dict get $entry count] [dict get $entry area] \
    [dict get $entry power] {*}$fields [dict get $entry met_without] [join [lsort -dictionary [dict get $entry places]] " "]]
}
put "  (met: buffers whose worst hold path would still meet without the hold buffers on it)"
set by_stage [dict create]
foreach row $rows {
  if {[dict get $row cause] ne "hold" || [dict get $row hold_slack] eq ""} {
    continue
  }
  set stage [dict get $row stage]
  dict incr by_stage $stage,count
  if {[dict get $row hold_slack] - [dict get $row hold_chain] >= 0} {
    dict incr by_stage $stage,met
  }
}
foreach stage $stage_names {
  if {[dict exists $by_stage $stage,count]} {
    put [format "  added in %-8s %6d, of which met without them %6d" $stage [dict get $by_stage $stage,count] \
      [expr {[dict exists $by_stage $stage,met] ? [dict get $by_stage $stage,met] : 0}]]
  }
}

# Hold buffers ending at a tile input, by tile.
set tiles [dict create]
foreach row $rows {
  if {[dict get $row cause] ne "hold" || [lindex [dict get $row group] 0] ne "tile input"} {
    continue
  }
  set tile [lindex [dict get $row group] 2]
  set without [expr {[dict get $row hold_slack] - [dict get $row hold_chain]}]
  set entry [expr {[dict exists $tiles $tile] ? [dict get $tiles $tile] : [dict create count 0 worst {} pins {}]}]
  dict incr entry count
  if {[dict get $entry worst] eq "" || $without < [dict get $entry worst]} {
    dict set entry worst $without
  }
  set pin [bus_of [lindex [split [dict get $row end] /] end]]
  if {[lsearch -exact [dict get $entry pins] $pin] < 0} {
    dict lappend entry pins $pin
  }
  dict set tiles $tile $entry
}
if {[dict size $tiles]} {
  put ""
  put "hold buffers at tile inputs by tile (worst: hold slack without them, ps; the top would need that much more)"
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    set entry [dict get $tiles $tile]
    put [format "  %-10s %5d buffers, worst %7.1f ps, pins %s" $tile [dict get $entry count] [dict get $entry worst] [join [dict get $entry pins] " "]]
  }
}
close $out

# Every added buffer, one a line.
set handle [open $csv w]
puts $handle "name,master,stage,prefix,cause,x_um,y_um,area_um2,power_mw,loads,tree_loads,distance_um,wire_um,root,source,hold_group,hold_slack_ps,hold_chain_ps,setup_slack_ps"
foreach row $rows {
  set group [expr {[dict get $row group] eq "" ? "" : [join [lrange [dict get $row group] 0 1] " "]}]
  set extra {}
  foreach field {hold_slack hold_chain setup_slack} {
    lappend extra [expr {[dict exists $row $field] && [dict get $row $field] ne "" ? [format %.2f [dict get $row $field]] : ""}]
  }
  puts $handle [join [list [dict get $row name] [dict get $row master] [dict get $row stage] [dict get $row prefix] [dict get $row cause] \
    [format %.2f [dict get $row x]] [format %.2f [dict get $row y]] [format %.4f [dict get $row area]] \
    [format %.6f [dict get $row power]] [dict get $row loads] [dict get $row tree_loads] [format %.1f [dict get $row distance]] \
    [format %.1f [dict get $row wire]] [dict get $row root] [dict get $row source] $group {*}$extra] ,]
}
close $handle
puts "buffer causes $level: report $report PASS"
