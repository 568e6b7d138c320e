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

# The DEF and database keep the routes; the parasitics are the route
# stage's, since no wire changed.
write_stage 4_vt
file copy -force $build/4_route.spef $build/4_vt.spef
check_clock_cells
stage_reports 4_vt
