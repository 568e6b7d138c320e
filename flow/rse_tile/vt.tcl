source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
read_stage 4_route
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build/4_route.spef
}
set_propagated_clock [all_clocks]

# THRESHOLD CLASSES
# At SS an LVT cell takes about 15% and an SLVT cell 50 to 80% more energy a
# transition than its RVT twin (BUFx8: 0.54 to 0.80 fJ in RVT, 0.63 to 0.97
# in LVT, 0.98 to 1.45 in SLVT), beside its leakage. Each LVT or SLVT cell
# becomes RVT, the cells with the most setup slack first, if every path
# through it keeps SETUP_KEEP_PS at SS afterwards; else it goes back. The
# twins share their footprint and pins, so the routes stand. Clock cells,
# spare cells and the cells that the flow holds (the port drivers) keep
# their class; hold only gains from slower cells.
set keep_ps 15.0
proc cell_setup_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_slack [get_property [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]] slack_max]
    if {$pin_slack ne "" && [string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  return $slack
}

set db [ord::get_db]
set block [ord::get_db_block]
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    continue
  }
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$clock || $twin eq "NULL"} {
    continue
  }
  set slack [cell_setup_slack $inst]
  if {$slack eq "" || $slack < $keep_ps} {
    continue
  }
  lappend candidates [list $slack [$inst getName] $master ${base}_ASAP7_75t_R]
}
set swapped 0
set returned 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate - name master twin
  set inst [$block findInst $name]
  set slack [cell_setup_slack $inst]
  if {$slack eq "" || $slack < $keep_ps} {
    continue
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $twin
  set slack [cell_setup_slack $inst]
  if {$slack eq "" || $slack < $keep_ps} {
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
    incr returned
  } else {
    incr swapped
  }
}
set after_setup [worst_slack -max]
set after_hold [worst_slack -min]
puts [format "threshold classes: %d of %d LVT and SLVT candidates made RVT, %d taken back; worst setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  $swapped [llength $candidates] $returned $before_setup $after_setup $before_hold $after_hold]
if {$after_setup < $before_setup - 0.05 && $after_setup < $keep_ps} {
  error "threshold classes: worst setup fell from $before_setup to $after_setup ps"
}

# INPUT PATHS HELD FOR HOLD
# An input whose window is narrow carries a chain of hold buffers in RVT:
# in a trial layout of release 1.5 (attempt 3, runs/21_power_attempts_2_3.rst)
# ray_tx_gain to lane 1's transmit gain took five buffers, 200 ps at SS, and
# ended at +10.0 ps in sign-off's setup and +10.1 ps in hold. In the layout
# of this flow no input path is that short, and the step changes no cell
# (its log line counts them). An LVT twin is some 15% faster at
# SS and only a few ps at FF. On each input path that misses the layout's
# setup target by more than PORT_SETUP_PS (its port margin is 20 ps), the
# hold buffers become LVT one at a time, the slowest first, while the
# endpoint keeps HOLD_KEEP_PS of hold at FF, until the path meets that
# figure; a buffer whose twin leaves less hold goes back.
set port_setup_ps -5.0
set hold_keep_ps 8.0
proc pin_slack {name property} {
  set value [get_property [get_pins [string map {[ \\[ ] \\]} $name]] $property]
  if {![string is double -strict $value]} {
    error "threshold classes: no $property at $name"
  }
  return $value
}
set input_swaps 0
set input_returned 0
foreach path [find_timing_paths -path_delay max -slack_max $port_setup_ps -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_ports -quiet [get_full_name $start]] eq ""} {
    continue
  }
  set end [get_full_name [get_property $path endpoint]]
  set chain {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && [string match hold* [get_full_name $inst]] && [get_property $pin direction] eq "output"} {
      lappend chain [list [expr {$arrival - $previous}] [get_full_name $inst]]
    }
    set previous $arrival
  }
  foreach link [lsort -real -decreasing -index 0 $chain] {
    if {[pin_slack $end slack_max] >= $port_setup_ps} {
      break
    }
    set name [lindex $link 1]
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.+)_ASAP7_75t_R$} $master -> base]} {
      continue
    }
    replace_cell [get_cells $name] ${base}_ASAP7_75t_L
    if {[pin_slack $end slack_min] < $hold_keep_ps} {
      replace_cell [get_cells $name] $master
      incr input_returned
    } else {
      incr input_swaps
    }
  }
}
puts [format "input paths: %d hold buffers made LVT, %d taken back; worst setup %.1f ps, hold %.1f ps" \
  $input_swaps $input_returned [worst_slack -max] [worst_slack -min]]

# The DEF and database keep the routes; the parasitics are the route
# stage's, since no wire changed.
write_stage 4_vt
file copy -force $build/4_route.spef $build/4_vt.spef
check_clock_cells
stage_reports 4_vt
