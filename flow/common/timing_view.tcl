source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(VIEW_STAGE)
read_stage $stage

# CONSTRAINTS
# One corner a session, so that each view has its own corner's delays. Behind
# the tree the port budgets follow the clock, and the clock is propagated.
set ::clock_tree_built [expr {$stage ni {1_floorplan 2_place}}]
read_sdc $::env(SDC_VIEWS)
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Routed stages are timed with their extracted parasitics, earlier ones with
# the placement estimate.
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
set corner $::env(CORNERS)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEW_LIB)
report_clock_latency > $reports/view_${stage}_$corner.txt
report_wns >> $reports/view_${stage}_$corner.txt
report_worst_slack -min >> $reports/view_${stage}_$corner.txt
