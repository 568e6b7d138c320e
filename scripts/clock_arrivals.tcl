# SETTINGS
# Clock arrival at the registers of a level's final layout, on the given
# parasitics, for one corner a session: the midpoint of the early and the
# late rising arrival at each flop's clock pin, with the derates, and at the
# tiles' clock pins. LEVEL, CORNERS (one corner), SPEF and SDC_FUNC come
# from the environment; the figures go to standard output.
source $::env(FLOW_COMMON)/setup.tcl
read_stage 5_final
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc midpoint {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin]: no arrival ($early, $late)"
  }
  expr {($early + $late) / 2.0}
}

proc spread {name values} {
  if {![llength $values]} {
    error "$name: none found"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "arrivals %s %s: %d, %.1f to %.1f ps, mean %.1f ps" $::env(CORNERS) $name [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

# FLOPS
# Clock gates and macros are no registers here.
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
    lappend flops [midpoint $pin]
  }
}
spread registers $flops

# TILES
if {$::env(LEVEL) eq "bowhead_rse"} {
  set tiles {}
  foreach pin [get_pins u_tile_*/clk] {
    lappend tiles [midpoint $pin]
  }
  spread "tile clock pins" $tiles
}
