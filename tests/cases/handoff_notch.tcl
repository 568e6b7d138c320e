# The hand-off abstract in a small chip of its own: the top at (17.28,
# 17.28) um, a chain of 300 inverters drawn towards the notch by its ports,
# and three buffers on tap and configuration pins. Prints what placement
# does with the notch and fails unless the router connects the tap port from
# inside the notch and a west pin from outside, without violations.
set platform $::env(PLATFORM_DIR)
set work $::env(NOTCH_WORK)
file mkdir $work

proc fail {message} {
  puts "notch test: $message FAIL"
  exit 1
}

# CHIP
set netlist [open $work/chip.v w]
puts $netlist "module chip (input a, output y, input b, output z, input c);"
puts $netlist "  wire \[300:0\] n;"
puts $netlist "  wire rd_en, bank, valid;"
puts $netlist "  assign n\[0\] = a;"
for {set index 0} {$index < 300} {incr index} {
  puts $netlist "  INVx1_ASAP7_75t_R u_inv_$index (.A(n\[$index\]), .Y(n\[[expr {$index + 1}]\]));"
}
puts $netlist "  assign y = n\[300\];"
puts $netlist "  BUFx2_ASAP7_75t_R u_drive (.A(b), .Y(rd_en));"
puts $netlist "  BUFx2_ASAP7_75t_R u_receive (.A(bank), .Y(z));"
puts $netlist "  BUFx2_ASAP7_75t_R u_west (.A(c), .Y(valid));"
puts $netlist "  bowhead_rse u_rse (.tap_rd_en(rd_en), .tap_bank(bank), .cfg_tvalid(valid));"
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(ABSTRACT)
read_verilog $work/chip.v
link_design chip

# FLOORPLAN
# The origin is a multiple of 1.728 um in x and 8.64 um in y, so that the
# top's pins lie on the chip's tracks and its rows on the chip's.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 400 320} -core_area {5.4 5.4 394.56 313.2}
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set origin 17.28
place_macro -macro_name u_rse -location [list $origin $origin] -orientation R0 -exact
[$block findInst u_rse] setPlacementStatus FIRM
set notch [lmap value {197.262 125.4 328.752 250.8} {expr {round(($origin + $value) * $dbu)}}]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

proc in_notch {box} {
  global notch_x0 notch_y0 notch_x1 notch_y1
  expr {[$box xMax] > $notch_x0 && [$box xMin] < $notch_x1 && [$box yMax] > $notch_y0 && [$box yMin] < $notch_y1}
}

proc count_in_notch {objects} {
  set count 0
  foreach object $objects {
    if {[in_notch [$object getBBox]]} {
      incr count
    }
  }
  return $count
}

proc cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] eq "u_rse"} continue
    set inst
  }
}

proc put {name x y status} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x / 0.054) * 54}] [expr {round($y / 0.27) * 270}]
  $inst setPlacementStatus $status
}

puts "notch test: rows reaching into the notch after the floorplan: [count_in_notch [$block getRows]] of [llength [$block getRows]]"

# PLACEMENT
place_pin -pin_name a -layer M4 -location {394 200} -pin_size {0.2 0.024}
place_pin -pin_name y -layer M4 -location {394 210} -pin_size {0.2 0.024}
place_pin -pin_name b -layer M5 -location {230 319.9} -pin_size {0.024 0.2}
place_pin -pin_name z -layer M5 -location {240 319.9} -pin_size {0.024 0.2}
place_pin -pin_name c -layer M4 -location {0.1 126.0} -pin_size {0.2 0.024}
global_placement -density 0.6 -skip_initial_place
puts "notch test: cells in the notch after global placement: [count_in_notch [cells]] of [llength [cells]]"
detailed_placement
puts "notch test: cells in the notch after detailed placement: [count_in_notch [cells]]"

put u_inv_0 280 200 PLACED
detailed_placement
set location [[$block findInst u_inv_0] getLocation]
puts [format "notch test: a cell put at (280, 200) um is legalized to (%.3f, %.3f) um" \
  [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]

put u_inv_0 280 200 FIRM
set overlap [catch {check_placement}]
puts "notch test: check_placement with a cell held in the notch: [expr {$overlap ? "fails" : "passes"}]"
put u_inv_0 360 200 PLACED
detailed_placement

set memory [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] u_block_in_notch]
if {$memory ne "NULL"} {
  put u_block_in_notch [expr {$origin + 200}] [expr {$origin + 130}] FIRM
  set overlap [catch {check_placement}]
  puts "notch test: check_placement with a memory block held in the notch: [expr {$overlap ? "fails" : "passes"}]"
  odb::dbInst_destroy $memory
}

# ROUTING
# The tap port's driver and receiver stand in the notch, 17 um above its
# edge; the configuration input's driver stands west of the top.
put u_drive [expr {$origin + 198.7}] [expr {$origin + 142.7}] LOCKED
put u_receive [expr {$origin + 203.7}] [expr {$origin + 142.7}] LOCKED
put u_west 8.0 [expr {$origin + 109.6}] LOCKED
set_routing_layers -signal M2-M7
global_route -allow_congestion
if {[catch {detailed_route -output_drc $work/drc.rpt -droute_end_iter 10 -verbose 0} message]} {
  fail "the router stopped: $message"
}
set violations 0
if {[file exists $work/drc.rpt]} {
  set channel [open $work/drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
write_def $work/chip.def

set routed 0
foreach name {rd_en bank valid} {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "notch test: $routed of 3 nets to the top's pins routed, $violations violations"

# Rows that hold placed cells are not cut, so the count keeps the row of the
# two buffers in the notch.
cut_rows
puts "notch test: rows reaching into the notch after cut_rows: [count_in_notch [$block getRows]]"
if {$routed != 3 || $violations} {
  fail "the router did not connect the top's pins cleanly"
}
puts "notch test: PASS"
