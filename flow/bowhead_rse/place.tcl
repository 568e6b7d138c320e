source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/scan_enable_tree.tcl
source $::env(FLOW_COMMON)/spares.tcl
read_stage 1_floorplan
read_constraints

# PIPELINE REGISTERS
# Global placement left to itself drew the trunk and return chain registers
# toward the inner corner, so that the trunk, the transmit gains and the
# return words each crossed the spine two or three times and global routing
# overflowed. These registers are therefore placed by rule and held while
# global placement runs: each bus enters the spine where its data are used
# and crosses any point of it once. Detailed placement legalizes them with
# the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc tile_instance {index} {
  set inst [[ord::get_db_block] findInst u_tile_$index]
  if {$inst eq "NULL"} {
    error "no instance u_tile_$index"
  }
  return $inst
}

# x range of one of a tile's buses, in microns
proc pin_span {index bus} {
  set xs {}
  foreach iterm [[tile_instance $index] getITerms] {
    if {[regexp "^$bus\\\[" [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  return [list [micron [tcl::mathfunc::min {*}$xs]] [micron [tcl::mathfunc::max {*}$xs]]]
}

# Registers whose names match the patterns are sorted by bus and bit, spread
# column by column over every row of the box and held there.
proc anchor_registers {name box patterns} {
  global anchored row_height site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_y [micron [[$block getCoreArea] yMin]]
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        set bit 0
        regexp {\[(\d+)\][^\[]*$} $plain -> bit
        regsub {\[\d+\][^\[]*$} $plain {} bus
        lappend cells [list $bus $bit $inst]
        break
      }
    }
  }
  if {![llength $cells]} {
    error "$name: no register matches $patterns"
  }
  set cells [lsort -index 0 [lsort -integer -index 1 $cells]]

  lassign $box x1 y1 x2 y2
  set first_row [expr {int(ceil(($y1 - $core_y) / $row_height - 1e-6))}]
  set rows [expr {int(floor(($y2 - $core_y) / $row_height + 1e-6)) - $first_row}]
  set columns [expr {int(ceil(double([llength $cells]) / $rows))}]
  set step [expr {($x2 - $x1) / $columns}]
  set index 0
  foreach cell $cells {
    set inst [lindex $cell 2]
    set x [expr {round(($x1 + ($index / $rows) * $step) / $site_width) * $site_width}]
    set y [expr {$core_y + ($first_row + $index % $rows) * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr index
  }
  puts [format "pipeline registers %s: %d in %d rows by %d columns, x %.1f to %.1f, y %.1f to %.1f um" \
    $name [llength $cells] $rows $columns $x1 $x2 $y1 $y2]
}

set anchored {}
set spine_bottom [micron [[[tile_instance 0] getBBox] yMax]]
set spine_top [micron [[[tile_instance 4] getBBox] yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# the half of the spine next to a tile's pins
proc spine_half {index} {
  global spine_bottom spine_middle spine_top
  if {[[tile_instance $index] getOrient] eq "MX"} {
    return [list $spine_middle $spine_top]
  }
  return [list $spine_bottom $spine_middle]
}

# Return chains: each stage under the tap word pins of its tile. Stages 5
# and 6 stand in the strip north of the west row instead (below).
foreach index {0 1 2 3 4 7} {
  lassign [pin_span $index tap_word] low high
  lassign [spine_half $index] bottom top
  anchor_registers return_$index [list [expr {$low - 6.0}] $bottom [expr {$high + 6.0}] $top] \
    [list "u_return_chain.stage_tile_$index\\\[*"]
}

# Tile clock gates, with their enable and lane enable registers, beside the
# clock pins of their tiles.
foreach index {0 1 2 3 4 5 6 7} {
  set x [micron [[[[tile_instance $index] findITerm clk] getBBox] xMin]]
  lassign [spine_half $index] bottom top
  anchor_registers tile_clock_$index [list [expr {$x - 3.0}] $bottom [expr {$x + 3.0}] $top] \
    [list "tile_clock\\\[$index\\\].*"]
}

# Trunk: the hub stage and the west arm at the hub's east end, above the
# transmit gain memory, from where the west arm reaches its six tiles along
# the spine. They stay clear of that memory's pin channel, whose mouth on
# the spine is taken by the memory's own nets; in the channel they left
# ten gcell edges of overflow there after the clock tree.
set memory_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set memory_top [expr {max($memory_top, [micron [[$inst getBBox] yMax]])}]
  }
}
set hub_east [micron [[[tile_instance 0] getBBox] xMin]]
anchor_registers trunk_hub [list [expr {$hub_east - 36.0}] [expr {$memory_top + 1.08}] [expr {$hub_east - 13.0}] $spine_bottom] \
  [list "u_ray_path.u_trunk.hub_*" "u_ray_path.u_trunk.g_arm\\\[0\\\].*"]

# The scale stage stands just west of the hub stage, so that the phasor and
# scaled buses stay in the hub. In the narrower hub it spread into the spine
# east of the hub and global routing overflowed at the spine's west end.
anchor_registers scale [list [expr {$hub_east - 60.0}] [expr {$memory_top + 1.08}] [expr {$hub_east - 37.0}] $spine_bottom] \
  [list "u_ray_path.u_scale.*"]

# The east arm's middle stage stands in the free strip north of the west
# row, straight above the hub stage, so that its buses leave the hub over
# the west row on M7 and run east along that strip instead of the spine.
# Over u_tile_7 most of them still came back along the spine. Its last
# stage is in the spine between the two east tiles.
set north_row_top [micron [[[tile_instance 7] getBBox] yMax]]
set core_top [micron [[$block getCoreArea] yMax]]
anchor_registers trunk_east_middle [list [expr {$hub_east - 36.0}] [expr {$north_row_top + 0.54}] [expr {$hub_east - 13.0}] $core_top] \
  [list "u_ray_path.u_trunk.g_arm\\\[1\\\].middle_*" "u_ray_path.u_trunk.g_tile\\\[\[23\]\\\].middle_*"]

# SPINE MOUTH
# Every bus from the hub to the tiles east of u_tile_0's west edge passed
# the 12 um of spine between u_tile_0 and u_tile_6, where global routing
# planned 129% of what detailed routing can fill. Two groups leave that cut
# for the strip north of the west row, which they reach on M7 over the
# tiles: the return chain from u_tile_5 to u_tile_6, and the receive gains
# of tiles 0, 1 and 7. Stage 5 of the chain stands west of the east arm's
# middle box and stage 6 above u_tile_6's tap word pins. The gains' middle
# stage stands west of the east arm's box too, since above the hub's east
# end its climbs from the hub crowded u_tile_6's pins, and the last stage
# of each tile's gains straight above its pins (runs/11_spine_mouth.rst).
set strip_bottom [expr {$north_row_top + 0.54}]
anchor_registers return_5 [list [expr {$hub_east - 84.0}] $strip_bottom [expr {$hub_east - 61.0}] $core_top] \
  [list "u_return_chain.stage_tile_5\\\[*"]
lassign [pin_span 0 ray_rx_gain] gain_low
anchor_registers return_6 [list [expr {$hub_east + 1.08}] $strip_bottom [expr {$gain_low - 3.5}] $core_top] \
  [list "u_return_chain.stage_tile_6\\\[*"]
anchor_registers rx_gain_middle [list [expr {$hub_east - 60.0}] $strip_bottom [expr {$hub_east - 37.0}] $core_top] \
  [list "u_ray_path.u_trunk.g_tile\\\[\[017\]\\\].middle_rx_gain*"]
foreach index {0 7 1} {
  lassign [pin_span $index ray_rx_gain] low high
  anchor_registers rx_gain_$index [list [expr {$low - 3.0}] $strip_bottom [expr {$high + 3.0}] $core_top] \
    [list "u_ray_path.u_trunk.g_tile\\\[$index\\\].arm_rx_gain*"]
}

lassign [pin_span 2 ray_phasor] east_low
lassign [pin_span 3 ray_tx_gain] - east_high
anchor_registers trunk_east_arm [list $east_low $spine_middle $east_high $spine_top] \
  [list "u_ray_path.u_trunk.g_arm\\\[1\\\].arm_*" "u_ray_path.u_trunk.g_arm\\\[1\\\].valid*" \
    "u_ray_path.u_trunk.g_tile\\\[\[23\]\\\].arm_*"]

# GLOBAL PLACEMENT
# The top's own cells fill little of the free area, so the target density
# bounds how far they spread from the spine, the hub and the tap corner. At
# 0.6 the CORDIC stages spread over up to 100 um of the hub and missed setup
# by up to 180 ps. At 0.7, with the 12 um spine, the scale stage spread into
# the spine east of the hub, its buses crossed the spine's west end twice,
# and global routing overflowed there. In the narrower hub, at 0.8 the CORDIC
# stages spread there too; at 0.9 the hub holds them. The scan enable is left
# alone here and buffered by location below.
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_enable
global_placement -timing_driven -density 0.9 -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# SPARE CELLS
# Spare gates for later metal-only changes, fixed here, before the chains,
# the repair and the tree, so that no later stage moves them. A change group
# holds twice the trial mapping of a status bit's new set term
# (runs/spare_trial.csv); one stands beside the configuration registers,
# the status bits, their port path, the register decode and the tap writer.
# Cover groups follow until every row point is within 15 um of a group,
# none at the spine's mouth (flow/common/spares.tcl).
set status_bit_trial {nand2 1 inv 1 aoi21 1 oai21 1}
place_spare_cells [spare_change_mix $status_bit_trial] 15.0 $reports/place_spares.txt

# SCAN CHAINS
# Sixteen chains, each through two tile chains and a share of the top's
# scan flops. The westmost flops, beside the scan pins, open and close the
# chains, so that no port path crosses the die and no chain ends on a
# register of its own, such as the reset synchronizer. The other flops are
# cut into sixteen upright strips of equal count, west to east, and the
# tiles are taken west to east in the same order. A chain runs from its
# scan_in pin through two pin-side flops, its strip and its two tile chains
# to two more pin-side flops and its scan_out pin.
proc tile_chain_segments {} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rse_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
    }
  }
  set segments {}
  foreach tile [lsort -integer -index 0 [lsort -integer -index 1 $tiles]] {
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend segments [list [lindex $tile 2] $chain]
    }
  }
  return $segments
}

proc stitch_top_chains {chains pin_side} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [list {*}[flop_center $inst] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set ends [lrange $flops 0 [expr {2 * $chains * $pin_side - 1}]]
  set flops [lrange $flops [expr {2 * $chains * $pin_side}] end]
  set count [llength $flops]
  set segments [tile_chain_segments]
  set per_chain [expr {[llength $segments] / $chains}]
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [lrange $ends [expr {2 * $chain * $pin_side}] [expr {(2 * $chain + 1) * $pin_side - 1}]]
    set tail [lrange $ends [expr {(2 * $chain + 1) * $pin_side}] [expr {(2 * $chain + 2) * $pin_side - 1}]]
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach flop [concat $head $up $down] {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
    }

    # The RTL ties the tiles' scan inputs low; each pin leaves its tie.
    set tiles {}
    foreach segment [lrange $segments [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
      lassign $segment tile index
      set input [$tile findITerm "scan_in\[$index\]"]
      set tied [$input getNet]
      $input disconnect
      if {$tied ne "NULL"} {
        remove_unread $tied
      }
      $input connect $net
      set net [output_net $block $tile "scan_out\[$index\]"]
      lappend tiles "[$tile getName]/$index"
    }

    foreach flop $tail {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
    }

    # The chain's last driver also feeds logic or is a tile's pin, so the
    # port gets a buffer of its own.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
      remove_unread $tied
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set pin_net [odb::dbNet_create $block "scan_out_pin_$chain"]
    [$buffer findITerm Y] connect $pin_net
    $out connect $pin_net
    set pin_box [[lindex [$out getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    lappend report [format "chain %d: %d flops of the top, tile chains %s" $chain \
      [expr {[llength $strip] + 2 * $pin_side}] [join $tiles " "]]
  }
  return $report
}

# Follow a chain from a net to the next scan flop or tile chain, through
# the buffers and inverters that repair may have put on it.
proc chain_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list $inst QN]
    } elseif {$master eq "rse_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list $inst "scan_out\[$index\]"]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[chain_successors [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc top_chain_lengths {chains} {
  set block [ord::get_db_block]
  set lines {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end [$block findBTerm "scan_out\[$chain\]"]
    set flops 0
    set tiles {}
    while {![scan_reaches_port $net $end]} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        error "scan chain $chain: [llength $next] scan inputs after net [$net getName]"
      }
      lassign [lindex $next 0] inst pin
      if {$pin eq "QN"} {
        incr flops
      } else {
        lappend tiles "[$inst getName]/[string trim [string range $pin 8 end] {[]}]"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    lappend lines "chain $chain: $flops flops of the top, tile chains [join $tiles { }]"
  }
  return $lines
}

foreach line [stitch_top_chains 16 2] {
  puts "scan stitch: $line"
}

# SCAN ENABLE
# A leaf buffer drives at most 16 scan enable pins, about 10 fF with the
# wire. With 24, one leaf net spanned 90 um of the spine east of the inner
# corner and broke the slew limit once routed. The timer sees no slew on
# these nets in func, where scan_en is held, so it is freed for the repair
# below. Held, it also hid the scan hops behind it from the repair, which
# then found 38 slew violations instead of 45 and 164 long wires instead of
# 177.
lassign [scan_enable_tree scan_en BUFx4_ASAP7_75t_R 16] loads buffers
puts "scan enable tree: $loads loads, $buffers buffers"

# Each tile's scan enable pin gets a buffer of its own beside it: from a
# shared leaf, u_tile_1's pin reached 0.314 ns of slew once routed, over
# its limit of 0.302 ns.
for {set index 0} {$index < 8} {incr index} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_tile_$index/scan_en] \
    -buffer_name tile_scan_enable_$index -net_name tile_scan_enable_$index
}

# PORT BUFFERS
# Every input that switches gets a buffer at its pin, as sign-off asks: rst_n,
# tick and tap_rd_en met logic directly. scan_en, held by case analysis, has
# its tree. The buffers are RVT; the default pick was SLVT.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement
check_placement -verbose

# New buffers join the supply nets by the floorplan's rules.
global_connect

# REPORTS
# Clocks are ideal before the tree; the SDC adds the uncertainty and derates.
set chain_file [open $reports/scan_chains.txt w]
foreach line [top_chain_lengths 16] {
  puts $chain_file $line
}
close $chain_file
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_wns > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
run_hook place_reports
write_stage 2_place
