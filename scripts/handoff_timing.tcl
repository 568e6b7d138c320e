source $::env(FLOW_COMMON)/setup.tcl
set corner $::env(CORNERS)
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
set result $::env(HANDOFF_RESULT)
set stage 5_final
if {[info exists ::env(HANDOFF_STAGE)]} {
  set stage $::env(HANDOFF_STAGE)
}
read_stage $stage

proc fail {message} {
  puts "handoff timing: $message FAIL"
  exit 1
}

foreach file [list $sdc $spef] {
  if {![file exists $file] || ![file size $file]} {
    fail "missing or empty $file"
  }
}

# CONSTRAINTS AND PARASITICS
# The clock tree gets its wires before the constraints take the mean clock
# arrival, and the parasitics are read again after the port loads. The
# hand-off constraints are told the corner of the session.
set ::clock_tree_built 1
set ::port_reference_corner $corner
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# PORT REFERENCE
# The project's constraints leave the words of the port budgets in outside,
# the hand-off constraints name the pin in port_reference.
if {[info exists ::outside] && [lsearch -exact $::outside -reference_pin] >= 0} {
  set reference [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]
} elseif {[info exists ::port_reference]} {
  set reference $::port_reference
} else {
  fail "$sdc sets no reference pin"
}
set channel [open $result w]
puts $channel [format "reference %s %.4f %.4f" [get_full_name $reference] \
  [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]

# PORT SLACKS
# The worst setup and hold slack through each port, in ps.
set timed 0
set lines {}
foreach port [get_ports *] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  lappend lines [format "port %s %s %s" [get_full_name $port] $setup $hold]
  if {[string is double -strict $setup]} {
    incr timed
  }
}
puts $channel [join [lsort $lines] \n]
puts $channel [format "worst %s %s" [worst_slack -max] [worst_slack -min]]
close $channel
if {!$timed} {
  fail "no port path timed with $sdc"
}
puts [format "handoff timing %s: reference %s, %d ports timed" $corner [get_full_name $reference] $timed]
