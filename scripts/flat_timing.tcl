# SETTINGS
# FLAT_MODE is func or shift. Setup is timed at SS and hold at FF, one
# corner a session.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set reports $::env(FLAT_REPORTS)
set constraints $::env(FLAT_CONSTRAINTS)
set top_netlist build/bowhead_rse/5_final.v
set top_spef build/bowhead_rse/5_final.spef
set tile_netlist build/rse_tile/5_final.v
set tile_spef build/rse_tile/5_final.spef
foreach name {top_netlist top_spef tile_netlist tile_spef} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
array set check {SS max FF min}
array set check_name {max setup min hold}
set path_delay $check($corner)
set label "$mode $corner $check_name($path_delay)"
file mkdir $reports
set report $reports/${mode}_$corner.txt

proc fail {label message} {
  puts "flat timing $label: $message FAIL"
  exit 1
}

foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $constraints/$mode.sdc] {
  if {![file exists $file] || ![file size $file]} {
    fail $label "missing or empty $file"
  }
}

# LIBRARIES
# The tile is linked from its netlist, so neither its abstract nor its
# timing view is read.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${corner}_nldm_${date}.lib.gz
  }
}
foreach vt {RVT LVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# DESIGN
# The hierarchy is kept, so that each tile's parasitics are read under its
# instance.
read_verilog $top_netlist
read_verilog $tile_netlist
link_design -hier bowhead_rse

foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail $label "$tile is not linked to the tile's netlist"
  }
}

# Only fill, tap and decap cells may lack a timing view.
set unlinked {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[get_lib_cells -quiet */$name] ne "" || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
      continue
    }
    if {[get_cells -quiet -hierarchical -filter "ref_name == $name" *] ne ""} {
      lappend unlinked $name
    }
  }
}
if {[llength $unlinked]} {
  fail $label "cells without a timing view: $unlinked"
}

# PARASITICS AND CONSTRAINTS
# The SDC sets port loads, which are timed wrongly unless the parasitics are
# read again after it. The first reading gives the clock tree its wires
# before the SDC takes the mean clock arrival for the port budgets.
proc read_parasitics {} {
  global top_spef tile_spef tiles
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# PORT REFERENCE
# The block's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the tiles are timing views. The
# SDC's mean here would take in the tiles' registers, which the tiles' own
# trees put about 100 ps later, and hold on the outputs would be judged
# against that later edge. The constraints are read again with the top
# register nearest the top's mean as the reference.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[string match u_tile_*/* $name]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(DFF|SDF)} $cell]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail $label "no clock arrival at $name"
  }
  lappend arrivals [list $name [expr {($late + $early) / 2.0}]]
}
if {![llength $arrivals]} {
  fail $label "no register of the top found"
}
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / double([llength $arrivals])}]
set nearest [lindex [lsort -real -index 1 [lmap item $arrivals {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] 0 0]
set ::port_reference_pin [get_pins -quiet $nearest]
if {[llength $::port_reference_pin] != 1} {
  fail $label "port reference $nearest not found"
}
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Constraints that leave port_reference_pin unread fall back to the mean of
# every register, the tiles' included, and still pass, so every port delay
# of the session must name the reference.
set written $reports/${mode}_$corner.sdc
write_sdc $written
set port_delays 0
set elsewhere {}
set channel [open $written]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  incr port_delays
  if {[string first "-reference_pin \[get_pins {$nearest}\]" $line] < 0} {
    lappend elsewhere $line
  }
}
close $channel
if {!$port_delays} {
  fail $label "no port delay in $written"
}
if {[llength $elsewhere]} {
  regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [lindex $elsewhere 0] -> other
  if {![info exists other]} {
    set other "the clock source"
  }
  fail $label "[llength $elsewhere] of $port_delays port delays count from $other, not from the port reference $nearest"
}
puts [format "port reference: %s, mean of %d top registers %.1f ps, %d port delays from it" \
  $nearest [llength $arrivals] $mean $port_delays]

# Every driver with a load must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    puts "unannotated: [get_full_name $pin]"
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail $label "parasitic annotation not reported"
}
if {$unannotated} {
  fail $label "$unannotated loaded drivers without parasitics"
}

# SLACK
set worst [worst_slack -$path_delay]
set total [total_negative_slack -$path_delay]
if {![string is double -strict $worst] || ![string is double -strict $total]} {
  fail $label "no slack measured"
}
report_checks -path_delay $path_delay -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report

# PORT PATHS
# Shown apart because their budgets count from the mean clock arrival, which
# in a flat session includes the tiles' registers.
set port_worst {}
foreach path [concat [find_timing_paths -path_delay $path_delay -from [all_inputs]] \
    [find_timing_paths -path_delay $path_delay -to [all_outputs]]] {
  set slack [get_property $path slack]
  if {$port_worst eq "" || $slack < $port_worst} {
    set port_worst $slack
  }
}
if {$port_worst eq ""} {
  fail $label "no port path timed"
}

# PATHS ACROSS A TILE BOUNDARY
set boundary {}
foreach tile $tiles {
  lappend boundary {*}[get_pins $tile/* -filter "name != clk"]
}
set crossing [find_timing_paths -path_delay $path_delay -through $boundary -group_path_count 5]
if {![llength $crossing]} {
  fail $label "no timed path crosses a tile boundary"
}
report_checks -path_delay $path_delay -through $boundary -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# RESULT
set result PASS
if {$worst < 0} {
  set result FAIL
}
puts [format "flat timing %s: WNS %.1f ps, TNS %.1f ps, %s" $label $worst $total $result]
puts [format "  worst port path: %.1f ps" $port_worst]
foreach path $crossing {
  puts [format "  across a tile boundary: %.1f ps %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "  report: $report"
if {$result ne "PASS"} {
  exit 1
}
