source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/scan_swap.tcl
source $::env(FLOW_COMMON)/pins.tcl
read_stage synth
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# OUTLINE
# The L is the bounding box less its north-east notch, which is 40% of the
# width and half the height. Rows, spine and channels set the smallest box
# that holds both rows of tiles; doc/flow_top.rst derives the figures.
lassign [master_size rse_tile] tile_width tile_height
lassign [master_size fakeram_256x128] sram_width sram_height
set site_width 0.054
set row_height 0.27
set edge 1.08
set spine 12.0

# The hub row sets the width. With 12 um pin channels and 2.16 um between
# tiles the engine filled 49% of the L; 8 um and 1.08 um bring it to 52%.
set pin_channel 8.0
set tile_channel 1.08

set hub_width [expr {5 * $sram_width + 3 * $pin_channel}]
set tap_pair_width [expr {2 * $sram_width + $pin_channel}]
set south_west [expr {$edge + $hub_width + 2 * $tile_width + 2 * $tile_channel}]
set north_west [expr {$edge + 4 * $tile_width + 4 * $tile_channel}]
set south_east [expr {$tap_pair_width + 2 * $tile_width + 2 * $tile_channel + $edge}]
set die_width [expr {max($south_west / 0.6, $north_west / 0.6, $south_east / 0.4)}]
set die_width [snap_up $die_width [expr {2 * $site_width}]]
set corner_x [expr {$edge + round((0.6 * $die_width - $edge) / $site_width) * $site_width}]
# The spine is exactly 12 um, which is not a whole number of rows: its top
# 0.12 um hold no row. Rounded up to 45 rows it was 12.15 um, over the limit.
set corner_y [expr {$edge + $tile_height + $spine}]
set die_height [expr {2 * $corner_y}]
set core_right [expr {$die_width - $edge}]
set core_top [expr {$die_height - $edge}]

puts [format "outline %.3f x %.3f um, inner corner (%.3f, %.3f)" $die_width $die_height $corner_x $corner_y]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# NOTCH
# The notch stays part of the box, for the convolver of the chip: rows that
# reach above the inner corner are cut back to it, and placement and every
# routing layer are blocked over it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($corner_y * $dbu)} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {int((round($corner_x * $dbu) - [lindex $origin 0]) / [$site getWidth])}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
set notch [list $corner_x $corner_y $die_width $die_height]
create_blockage -region $notch

# The routing blockage starts 0.1 um above the notch edge, clear of the rail
# on the last row boundary and of the tap port pins that end on the edge.
set notch_routing [list $corner_x [expr {$corner_y + 0.1}] $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $notch_routing {expr {round($value * $dbu)}}]
  }
}

# MACROS
# Table memories: two mirrored pairs and a single along the south edge, west
# to east in the order the ray pipeline reads them. Each pair faces one pin
# channel between them; the single faces the channel ahead of the first tile.
proc instance_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "$master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Every macro stands where its pins fall on the routing tracks, or the
# router finds no access to them: the memories' M4 pins lie on the 0.048 um
# grid of M4 from their own origin, so a memory's y is a multiple of
# 0.048 um (just above the core edge); the tiles' M3 pins lie on the
# 0.036 um grid of M3, so a tile's x is a multiple of 0.108 um, which is on
# the site grid too.
set memory_y [snap_up $edge 0.048]

proc on_tile_grid {value} {
  return [expr {round($value / 0.108) * 0.108}]
}

set x $edge
set orient MY
foreach pattern {*u_ray_even* *u_ray_odd* *u_rx_gain_lo* *u_rx_gain_hi* *u_tx_gain*} {
  place_macro -macro_name [instance_of fakeram_256x128 $pattern] -location [list $x $memory_y] -orientation $orient -exact
  if {$orient eq "MY"} {
    set x [expr {$x + $sram_width + $pin_channel}]
    set orient R0
  } else {
    set x [expr {$x + $sram_width}]
    set orient MY
  }
}

# South row tiles, pins up to the spine.
foreach index {0 1} {
  set x [on_tile_grid $x]
  place_macro -macro_name [instance_of rse_tile *u_tile_$index] -location [list $x $edge] -orientation R0 -exact
  set x [expr {$x + $tile_width + $tile_channel}]
}

# Tap buffers just east of the inner corner, pins into the channel between
# them.
set x $corner_x
place_macro -macro_name [instance_of fakeram_256x128 *u_tap_0*] -location [list $x $memory_y] -orientation MY -exact
set x [expr {$x + $sram_width + $pin_channel}]
place_macro -macro_name [instance_of fakeram_256x128 *u_tap_1*] -location [list $x $memory_y] -orientation R0 -exact
set x [expr {$x + $sram_width + $tile_channel}]
foreach index {2 3} {
  set x [on_tile_grid $x]
  place_macro -macro_name [instance_of rse_tile *u_tile_$index] -location [list $x $edge] -orientation R0 -exact
  set x [expr {$x + $tile_width + $tile_channel}]
}

# West row above the spine, mirrored so that the pins face down to it.
set x $edge
foreach index {4 5 6 7} {
  set x [on_tile_grid $x]
  place_macro -macro_name [instance_of rse_tile *u_tile_$index] -location [list $x $corner_y] -orientation MX -exact
  set x [expr {$x + $tile_width + $tile_channel}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# The channels between neighbouring tiles only separate their outlines, and
# rows in them would be too short for a tap, so they are kept free of cells.
set tiles [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] rse_tile]
foreach left $tiles {
  set left_box [[lindex $left 0] getBBox]
  foreach right $tiles {
    set right_box [[lindex $right 0] getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {[$right_box yMin] == [$left_box yMin] && $gap > 0 && $gap <= round($tile_channel * $dbu)} {
      create_blockage -region [lmap value [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]] {expr {double($value) / $dbu}}]
    }
  }
}

# SCAN SWAP
scan_swap scan_en

# TAPS
# Rows stay 1.08 um clear of the sides of every macro and 0.54 um clear of
# its top and bottom, for pin access.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# PINS
# Configuration, tick, clock, reset and scan enter on the west edge between
# the tops of the table memories and the spine, in the order of the blocks
# they feed. Horizontal layers alternate to ease the escape from the edge.
set pins [ordered_ports {
  cfg_tdata* cfg_tvalid cfg_tlast cfg_tready cfg_status* tick clk rst_n scan_en scan_in* scan_out*
  tap_rd_en tap_rd_addr* tap_rd_valid tap_swap tap_bank tap_clusters* tap_rd_data*
}]
# Every pin stands on a track of its layer, which the router requires.
proc on_track {layer axis value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPattern$axis 0] origin count step
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

set west_pins [lsearch -all -inline -not -glob $pins tap_*]
set low [expr {$edge + $sram_height + 2.0}]
set high [expr {$corner_y - 1.0}]
set step [expr {($high - $low) / [llength $west_pins]}]
set y [expr {$low + $step / 2}]
set layers {M4 M6}
set index 0
foreach pin $west_pins {
  set layer [lindex $layers [expr {$index % 2}]]
  place_pin -pin_name $pin -layer $layer -location [list 0 [on_track $layer Y $y]] -force_to_die_boundary
  set y [expr {$y + $step}]
  incr index
}

# The tap read port leaves upward through the notch's bottom edge, over the
# tap buffers and their channel. These pins lie inside the box, on the edge
# of the notch's blockage.
set tap_pins [lsearch -all -inline -glob $pins tap_*]
set low [expr {$corner_x + 1.0}]
set high [expr {$corner_x + $tap_pair_width - 1.0}]
set step [expr {($high - $low) / [llength $tap_pins]}]
set x [expr {$low + $step / 2}]
set pin_length 0.5
set index 0
foreach pin $tap_pins {
  if {$index % 2} {
    place_pin -pin_name $pin -layer M7 -location [list [on_track M7 X $x] [expr {$corner_y - $pin_length / 2}]] \
      -pin_size [list 0.032 $pin_length]
  } else {
    place_pin -pin_name $pin -layer M5 -location [list [on_track M5 X $x] [expr {$corner_y - $pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length]
  }
  set x [expr {$x + $step}]
  incr index
}

# POWER GRID
# Rails on M1 and M2 with M5 and M6 straps serve the top's own cells. M7
# straps cross the tiles and join their M6 supply pins; M8 and M9 carry the
# supply over the whole L and are the block's supply pins. The cut pitches
# keep the stacked vias of V6 to V8 within the spacing rules. The M6 straps
# are offset so that one pair, not two, crosses the spine at its middle: a
# pair closes about 11 of the spine's 187 M6 tracks, and the spine's west end
# is the top's tightest cut for horizontal wires.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 6.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles end their grid on M6; the top's M7 straps land on those pins.
define_pdn_grid -name tiles -macro -cells rse_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The memories' supply pins are M4 bars across their width; M5 straps over
# each memory pick them up and join the core grid's M6.
define_pdn_grid -name memories -macro -cells fakeram_256x128 -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# REPORTS
report_design_area > $reports/floorplan_area.txt
write_stage 1_floorplan
