# SETTINGS
# One bench run a session: its activity over the run's power window on the
# final netlists of both levels, at the power corner SS. Sourced by the
# power ratios and the power breakdown, so that both read the same design.
set run $::env(POWER_RUN)
set activity $::env(POWER_ACTIVITY)
set platform $::env(PLATFORM_DIR)
set top_netlist build/bowhead_rse/5_final.v
set top_spef build/bowhead_rse/5_final.spef
set tile_netlist build/rse_tile/5_final.v
set tile_spef build/rse_tile/5_final.spef
foreach name {top_netlist top_spef tile_netlist tile_spef} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}
set sdc constraints/bowhead_rse/func.sdc
if {[info exists ::env(POWER_SDC)]} {
  set sdc $::env(POWER_SDC)
}
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set min_annotated_pct 95.0

proc fail {message} {
  global run
  puts "power $run: $message FAIL"
  exit 1
}

foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc $activity] {
  if {![file exists $file] || ![file size $file]} {
    fail "missing or empty $file"
  }
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_SS_nldm_${date}.lib.gz
  }
}
foreach vt {RVT LVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# DESIGN
read_verilog $top_netlist
read_verilog $tile_netlist
link_design -hier bowhead_rse
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail "$tile is not linked to the tile's netlist"
  }
}

# Loads, drivers and the clock are those of the grade's functional SDC
# (POWER_SDC), read before the parasitics so that the port loads are timed
# with them.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# ACTIVITY
# The activity file lists each net once, at the highest instance that sees
# it, and not as pins, so every net's value goes to its driving pins here.
set channel [open $activity]
set scopes {}
set duration 0
array set driven {}
set missed 0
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
    set path [join [concat [lrange [lsearch -all -inline -not -exact $scopes {}] 2 end] [regsub -all {\\([^][])} $name {\1}]] /]
    set density [expr {double($toggles) / ($duration * $timescale)}]
    set duty [expr {double($high) / $duration}]
    set net [get_nets -quiet $path]
    set pins {}
    set ports {}
    if {$net ne ""} {
      foreach pin [sta::net_connected_pins_sorted $net] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        if {[get_property $pin is_port]} {
          if {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk"} {
            lappend ports [get_ports [get_name $pin]]
          }
        } elseif {[get_property $pin direction] eq "output"} {
          lappend pins [string map {[ \\[ ] \\]} [get_full_name $pin]]
        }
      }
    } else {
      set pins [get_pins -quiet -filter "is_hierarchical == 0" $path]
      if {$pins ne ""} {
        set pins [list $path]
      }
    }
    if {$pins ne ""} {
      set_power_activity -pins $pins -density $density -duty $duty
      foreach pin $pins {
        set driven($pin) 1
      }
    }
    if {$ports ne ""} {
      set_power_activity -input_ports $ports -density $density -duty $duty
    }
    if {$net eq "" && $pins eq ""} {
      incr missed
    }
  } elseif {[string match "(*" $line] && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE)} $line]} {
    fail "unparsed activity line: $line"
  }
}
close $channel
if {!$duration} {
  fail "no duration in $activity"
}

# Every output pin of a cell must have its activity from the run.
set outputs 0
set annotated 0
foreach pin [get_pins -quiet -hierarchical -filter "direction == output && is_hierarchical == 0" *] {
  incr outputs
  if {[info exists driven([string map {[ \\[ ] \\]} [get_full_name $pin]])]} {
    incr annotated
  }
}
if {!$outputs} {
  fail "no cell outputs found"
}
set annotated_pct [expr {100.0 * $annotated / $outputs}]
puts [format "power %s: %d of %d cell outputs annotated, %d names not found" $run $annotated $outputs $missed]
