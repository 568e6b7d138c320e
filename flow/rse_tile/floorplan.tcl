source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan_swap.tcl
read_stage synth
read_constraints

# CORE SIZE
# The outline is frozen: 760 sites by 408 rows (41.04 x 110.16 um), the core
# that release 1.0 sized at the RTL freeze from its synthesized cells, every
# flop counted as its scan twin, at 58% utilization of the routed tile with
# 8% growth for taps, the scan enable tree, the clock tree and timing
# repair (doc/flow.rst). Its height matches the south row of the top. The
# top's floorplan follows from the tile's size, so both outlines, the pins
# and the channels stay those of release 1.2 whatever the synthesized area;
# the stage prints what the same sizing rule would give now.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization 0.58
set growth 1.08
set row_height 0.27
set site_width 0.054
set rows 408
set core_height [expr {$rows * $row_height}]
set core_area [expr {$cell_area * $growth / $utilization}]
set sized_sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set sites 760
set core_width [expr {$sites * $site_width}]
puts [format "core: cells %.1f um2 x %.2f / %.2f = %.1f um2 would take %d sites; frozen at %d sites x %d rows = %.3f x %.2f um" \
  $cell_area $growth $utilization $core_area $sized_sites $sites $rows $core_width $core_height]

# The margin of four rows round the core leaves room for the pins on the
# north edge and for the top's power connections.
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# SCAN SWAP
scan_swap scan_en

# TAPS
# A tap every 25 um keeps every cell within 12.5 um of one, against 30 um
# allowed, and each row end is capped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
# Standard-cell grid: rails on M1 and M2, upright straps on M5 and level
# straps on M6, which also carry the block's supply pins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A VDD and a VSS strap repeat every 20 rows (5.4 um) on M5 and M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# PINS
# Every pin is on the north edge, which faces the spine in both rows of the
# top, in bus order from west to east: clock and reset, the ray, the lane
# enables, scan in, then the tap word and scan out. The pins stand where
# release 1.2 has them: flow/rse_tile/pins.txt holds each signal pin's layer
# and box from 1.2's final DEF (scripts/pin_places.py, make tile-pin-places).
# The pin placer, which 1.0 to 1.2 ran here, slides the group along the
# edge by the netlist, and on 1.3's moved it 0.216 um west. The stage stops
# unless every signal port gets exactly one pin from the table.
set pin_table [open [file join [file dirname [info script]] pins.txt]]
set pin_count 0
foreach line [split [read $pin_table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL" || [llength [$bterm getBPins]]} {
    error "pins: $name on $layer_name is no unplaced port of the tile"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr pin_count
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] != 1} {
    error "pins: port [$bterm getName] has [llength [$bterm getBPins]] pins"
  }
}
puts "pins: $pin_count pins placed from the table"

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M2-M6

# REPORTS
report_design_area > $reports/floorplan_area.txt
write_stage 1_floorplan
