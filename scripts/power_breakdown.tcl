# SETTINGS
set prefix $::env(BREAKDOWN_PREFIX)
foreach suffix {report.txt instances.tsv pins.tsv boundary.tsv clock_pins.tsv session.txt} {
  file delete $prefix.$suffix
}
source [file join [file dirname [info script]] power_setup.tcl]
if {$annotated_pct < $min_annotated_pct} {
  fail [format "activity on %.1f%% of cell outputs, under %.0f%%" $annotated_pct $min_annotated_pct]
}
set scene [sta::cmd_scene]

# POWER REPORT
# The same report as the power ratios', whose groups the per-instance
# figures below must add up to.
with_output_to_variable power {report_power -digits 6}
set channel [open $prefix.report.txt w]
puts $channel $power
close $channel

# CELL KINDS
proc cell_kind {inst} {
  global kinds
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return none
  }
  set name [get_name $cell]
  if {![info exists kinds($name)]} {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set kinds($name) macro
    } elseif {[get_property $cell is_clock_gate]} {
      set kinds($name) clock_gate
    } elseif {[get_property $cell is_sequential]} {
      set kinds($name) register
    } elseif {[get_property $cell is_buffer]} {
      set kinds($name) buffer
    } elseif {[get_property $cell is_inverter]} {
      set kinds($name) inverter
    } else {
      set kinds($name) logic
    }
  }
  return $kinds($name)
}

# INSTANCES
# Leaf instances only; the tiles' cells are named under their instance.
set instances {}
set registers {}
foreach inst [sta::network_leaf_instances] {
  set kind [cell_kind $inst]
  lappend instances [list $inst $kind]
  if {$kind eq "register"} {
    lappend registers $inst
  }
}
set channel [open $prefix.instances.tsv w]
puts $channel "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach entry $instances {
  lassign $entry inst kind
  if {$kind eq "none"} {
    set figures {0 0 0 0}
  } else {
    set figures [sta::instance_power $inst $scene]
  }
  puts $channel [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $kind {*}$figures] \t]
}
close $channel

# OUTPUT PINS
# Each cell output with the activity that the power was computed with, its
# net's pin and wire capacitance at SS, and the pins that it drives, across
# the tile boundary where it crosses one. Load pins inside another instance
# than the driver's level stop the backward trace there.
set channel [open $prefix.pins.tsv w]
puts $channel "pin\tdensity_per_s\tduty\torigin\tpin_cap_f\twire_cap_f\tloads"
foreach pin [get_pins -quiet -hierarchical -filter "direction == output && is_hierarchical == 0" *] {
  lassign [get_property $pin activity] density duty origin
  set net [$pin net]
  set loads {}
  if {$net eq "NULL"} {
    set pin_cap 0
    set wire_cap 0
  } else {
    set pin_cap [$net pin_capacitance $scene max]
    set wire_cap [$net wire_capacitance $scene max]
    foreach load [sta::net_connected_pins_sorted $net] {
      if {$load eq $pin} {
        continue
      }
      set name [string map {\\ {}} [get_full_name $load]]
      if {[get_property $load is_port]} {
        lappend loads port:$name
      } elseif {[get_property $load is_hierarchical]} {
        lappend loads boundary:$name
      } elseif {[get_property $load direction] ne "output"} {
        lappend loads $name
      }
    }
  }
  puts $channel [join [list [string map {\\ {}} [get_full_name $pin]] $density $duty $origin $pin_cap $wire_cap [join $loads " "]] \t]
}
close $channel

# TILE PORTS
# The cell pins inside each tile on each of its input ports, where the
# top's cones end.
set channel [open $prefix.boundary.tsv w]
puts $channel "port\tpins"
foreach tile $tiles {
  foreach port [get_pins -quiet $tile/*] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $port]]
    set inside {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} $name]] -filter "is_hierarchical == 0"] {
      if {[get_property $pin direction] eq "input"} {
        lappend inside [string map {\\ {}} [get_full_name $pin]]
      }
    }
    puts $channel "$name\t[join $inside " "]"
  }
}
close $channel

# CLOCK PINS OF THE REGISTERS
# A second report with every register's data, scan and enable inputs and
# its outputs held at their duty with no toggles: what is left of each
# register's internal power is that of its clock pin.
# The duties are read before the first change, since each change makes
# the next read propagate the activity again.
set quiet {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] || [$pin net] eq "NULL"} {
      continue
    }
    lappend quiet [list $pin [lindex [get_property $pin activity] 1]]
  }
}
foreach entry $quiet {
  lassign $entry pin duty
  set_power_activity -pins $pin -density 0 -duty $duty
}
set channel [open $prefix.clock_pins.tsv w]
puts $channel "instance\tclock_pin_internal_w\tquiet_total_w"
foreach inst $registers {
  set figures [sta::instance_power $inst $scene]
  puts $channel [join [list [string map {\\ {}} [get_full_name $inst]] [lindex $figures 0] [lindex $figures 3]] \t]
}
close $channel

# SESSION
set channel [open $prefix.session.txt w]
puts $channel "run $run"
puts $channel "activity $activity"
puts $channel "duration_ps [expr {$duration * $timescale}]"
puts $channel "outputs $outputs"
puts $channel "annotated $annotated"
puts $channel "names_not_found $missed"
puts $channel "quiet_pins [llength $quiet]"
close $channel
puts [format "power breakdown %s: %d instances, %d registers, %d pins held quiet for the clock pins" \
  $run [llength $instances] [llength $registers] [llength $quiet]]
