source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(TIMING_STAGE)
set corner $::env(CORNERS)
read_stage $stage

# One corner a session, as sign-off times it, on the stage's extracted
# parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
read_spef $build/$stage.spef

# REPORTS
set file $reports/timing_${stage}_$corner.txt
report_tns > $file
report_wns >> $file
report_worst_slack -max >> $file
report_tns -min >> $file
report_worst_slack -min >> $file
report_clock_latency >> $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# The spread of the tree itself, without the derates.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set channel [open $file a]
puts $channel "\nClock latency without derates"
close $channel
report_clock_latency >> $file
