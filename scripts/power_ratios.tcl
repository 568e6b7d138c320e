# SETTINGS
set result $::env(POWER_RESULT)
file delete $result
source [file join [file dirname [info script]] power_setup.tcl]

# POWER
# Standard-cell power is the total less the memories (and pads, of which
# there are none).
with_output_to_variable power {report_power -digits 6}
set groups {}
foreach line [split $power \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
    puts $power
    fail "power group $group not reported"
  }
}
set cells_mw [expr {1000.0 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]
set macro_mw [expr {1000.0 * [dict get $groups Macro]}]
report_power > [file rootname $result].txt

# RESULT
puts [format "power %s: standard cells %.3f mW, memories %.3f mW, activity on %.1f%% of cell outputs" \
  $run $cells_mw $macro_mw $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  fail [format "activity on %.1f%% of cell outputs, under %.0f%%" $annotated_pct $min_annotated_pct]
}
set channel [open $result w]
puts $channel "$run $cells_mw $macro_mw $annotated_pct"
close $channel
