# SETTINGS
# LEVEL and DEF name the layout. STAGE (floorplan, place, cts, route or the
# default, final) leaves out what the level cannot have yet: chains before
# place and wires before route.
set level $::env(LEVEL)
set def_file $::env(DEF)
set stage final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set stages {floorplan place cts route final}
set stage_files {1_floorplan 2_place 3_cts 4_route 5_final}
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set flow_dir [file join [file dirname [info script]] .. flow $level]

# Utilization may stray 3 points from its target: the core is sized from the
# synthesized cells, then taps, repair buffers and the rounding of the core
# to whole rows and sites move the figure by about that much.
set tolerance 3.0
set max_channel 12.0
switch $level {
  rse_tile {
    set target_utilization 58.0
    set target_layer M6
    set target_chains 4
  }
  bowhead_rse {
    set target_utilization 52.0
    set target_layer M7
    set target_chains 16
  }
  default {
    puts "check: FAIL unknown level $level"
    exit 1
  }
}
if {[lsearch -exact $stages $stage] < 0} {
  puts "check: FAIL unknown stage $stage"
  exit 1
}
set stage_index [lsearch -exact $stages $stage]

# SMALL PROCEDURES
set failures 0

# Run one item: its script returns a verdict and the measured figure. An
# error counts as a failure, so nothing unmeasured can pass.
proc check {name script} {
  global failures
  if {[catch {uplevel #0 $script} result]} {
    set result [list FAIL "cannot measure: $result"]
  }
  lassign $result verdict figure
  puts [format "%-12s %s  %s" $name $verdict $figure]
  if {$verdict ne "PASS"} {
    incr failures
  }
}

proc verdict {condition figure} {
  list [expr {$condition ? "PASS" : "FAIL"}] $figure
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc grow {rect x y} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
}

# Cells of the utilization: standard cells and taps, no fill or decap.
proc counted_cell {master} {
  expr {![$master isBlock] && ![$master isPad] && [$master getType] ne "CORE_SPACER"}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Text of a setting in the level's flow scripts, e.g. a routing layer.
proc flow_values {pattern} {
  global flow_dir
  set found {}
  foreach script [glob -nocomplain $flow_dir/*.tcl] {
    set file [open $script]
    foreach {match value} [regexp -all -inline -line -- $pattern [read $file]] {
      lappend found $value
    }
    close $file
  }
  return $found
}

# READ
# The top reads the tile's abstract, by default the one the tile flow writes.
set tile_lef build/rse_tile/rse_tile.lef
if {[info exists ::env(TILE_LEF)]} {
  set tile_lef $::env(TILE_LEF)
}
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "bowhead_rse"} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $tile_lef
  }
  read_def $def_file
} message]} {
  puts "read         FAIL  $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
set flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    lappend flops $inst
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
puts "level $level, stage $stage, $def_file"

# The notch is the placement blockage in the north-east corner of the die.
set notch {}
foreach blockage [$block getBlockages] {
  set rect [box [$blockage getBBox]]
  if {[lindex $rect 2] == [lindex $die 2] && [lindex $rect 3] == [lindex $die 3]} {
    set notch $rect
  }
}

# UTILIZATION
# The top counts the tile's cells from its DEF, by default of the same stage.
set tile_def build/rse_tile/[lindex $stage_files $stage_index].def
if {[info exists ::env(TILE_DEF)]} {
  set tile_def $::env(TILE_DEF)
}
check utilization {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[counted_cell [$inst getMaster]]} {
      set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
  }
  lassign $core x0 y0 x1 y1
  set core_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  if {$level eq "rse_tile"} {
    set figure [format "%.1f um2 cells over %.1f um2 core" $cell_area $core_area]
  } else {
    # The top counts the cells of every tile and the memories over the L,
    # so that both levels describe the same packing.
    if {$notch eq ""} {
      error "no notch blockage"
    }
    lassign $notch nx0 ny0
    set core_area [expr {$core_area - [um [expr {$x1 - max($x0, $nx0)}]] * [um [expr {$y1 - max($y0, $ny0)}]]}]
    set file [open $tile_def]
    set text [read $file]
    close $file
    if {![regexp {\nCOMPONENTS (\d+) ;(.*)\nEND COMPONENTS} $text -> expected components]} {
      error "no components in $tile_def"
    }
    set tile_area 0.0
    set parsed 0
    foreach {match master_name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "unknown cell $master_name in $tile_def"
      }
      if {[counted_cell $master]} {
        set tile_area [expr {$tile_area + [master_area $master]}]
      }
      incr parsed
    }
    if {$parsed != $expected || $parsed == 0} {
      error "$parsed of $expected components read from $tile_def"
    }
    set tiles 0
    set sram_area 0.0
    foreach inst $macros {
      set master [$inst getMaster]
      if {[$master getName] eq "rse_tile"} {
        incr tiles
      } else {
        set sram_area [expr {$sram_area + [master_area $master]}]
      }
    }
    set figure [format "(%.1f top + %d x %.1f tile + %.1f SRAM) um2 over %.1f um2 L-shaped core" \
      $cell_area $tiles $tile_area $sram_area $core_area]
    set cell_area [expr {$cell_area + $tiles * $tile_area + $sram_area}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  verdict [expr {abs($utilization - $target_utilization) <= $tolerance}] \
    [format "%.1f%% (target %.0f +- %.0f): %s" $utilization $target_utilization $tolerance $figure]
}

# KEEP-OUTS
check keepouts {
  set outside 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      lassign $core cx0 cy0 cx1 cy1
      if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        incr outside
      }
    }
  }
  set figure "$outside cells outside the core"
  set pass [expr {$outside == 0}]
  if {$level eq "bowhead_rse"} {
    if {$notch eq ""} {
      error "no notch blockage"
    }

    # Notch: no rows, no cells, every routing layer up to the top's blocked.
    # The routing blockage may leave a strip of one row along the notch's
    # bottom edge, where the tap pins end.
    lassign $notch nx0 ny0 nx1 ny1
    set width_share [expr {100.0 * ($nx1 - $nx0) / ([lindex $die 2] - [lindex $die 0])}]
    set height_share [expr {100.0 * ($ny1 - $ny0) / ([lindex $die 3] - [lindex $die 1])}]
    set rows 0
    foreach row [$block getRows] {
      incr rows [overlap [box [$row getBBox]] $notch]
    }
    set cells 0
    foreach inst [$block getInsts] {
      if {[$inst isPlaced]} {
        incr cells [overlap [box [$inst getBBox]] $notch]
      }
    }
    set strip [expr {round(0.27 * $dbu)}]
    set top_level [[$tech findLayer $target_layer] getRoutingLevel]
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      lassign [box $shape] x0 y0 x1 y1
      set layer [$shape getTechLayer]
      if {$x0 <= $nx0 && $x1 >= $nx1 && $y1 >= $ny1 && $y0 <= $ny0 + $strip && [$layer getRoutingLevel] > 0} {
        lappend blocked [$layer getRoutingLevel]
      }
    }
    set unblocked 0
    for {set level_number 1} {$level_number <= $top_level} {incr level_number} {
      if {$level_number ni $blocked} {
        incr unblocked
      }
    }
    append figure [format ", notch %.1f%% x %.1f%% of the die with %d rows, %d cells, %d of M1-%s unblocked" \
      $width_share $height_share $rows $cells $unblocked $target_layer]
    set pass [expr {$pass && abs($width_share - 40.0) <= 0.5 && abs($height_share - 50.0) <= 0.5
                    && $rows == 0 && $cells == 0 && $unblocked == 0}]

    # Halos hold rows and cells off each macro: an instance's own halo, else
    # the one the flow gives the taps. Macros may abut.
    set flow_x [lindex [flow_values {-halo_width_x\s+([0-9.]+)}] 0]
    set flow_y [lindex [flow_values {-halo_width_y\s+([0-9.]+)}] 0]
    if {$flow_x eq "" || $flow_y eq ""} {
      error "no macro halo in $flow_dir"
    }
    set intruders 0
    foreach macro $macros {
      set halo [$macro getHalo]
      if {$halo ne "NULL"} {
        set kept [box [$macro getTransformedHalo]]
      } else {
        set kept [grow [box [$macro getBBox]] [expr {round($flow_x * $dbu)}] [expr {round($flow_y * $dbu)}]]
      }
      foreach row [$block getRows] {
        incr intruders [overlap [box [$row getBBox]] $kept]
      }
      foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
          incr intruders [overlap [box [$inst getBBox]] $kept]
        }
      }
    }
    append figure ", $intruders rows or cells in the halos of [llength $macros] macros ($flow_x x $flow_y um)"
    set pass [expr {$pass && $intruders == 0 && [llength $macros] > 0}]
  }
  verdict $pass $figure
}

# PIN SIDES
check pins {
  set right 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend boxes [box $shape]
      }
    }
    set placed 0
    foreach pin_box $boxes {
      lassign $pin_box x0 y0 x1 y1
      if {$level eq "rse_tile"} {
        set placed [expr {$placed || $y1 == [lindex $die 3]}]
      } elseif {[string match tap_* $name]} {
        set placed [expr {$placed || ($notch ne "" && $y1 == [lindex $notch 1]
                                      && $x0 >= [lindex $notch 0] && $x1 <= [lindex $notch 2])}]
      } elseif {[regexp {^(cfg_|tick$|rst_n$|clk$|scan_)} $name]} {
        set placed [expr {$placed || $x0 == [lindex $die 0]}]
      }
    }
    if {$placed} {
      incr right
    } else {
      lappend wrong $name
    }
  }
  set figure "$right pins on their edge, [llength $wrong] not"
  if {[llength $wrong]} {
    append figure " ([join [lrange $wrong 0 4] {, }])"
  }
  verdict [expr {$right > 0 && [llength $wrong] == 0}] $figure
}

if {$level eq "bowhead_rse"} {
  # MACROS
  # Memories upright and flush with the south edge of the core; they may
  # stand up to one M4 pitch (0.048 um) above it, where their M4 pins meet
  # the routing tracks. Tiles of the
  # west arm mirrored about x, and every tile's pins on its edge that faces
  # the spine, just below half the height.
  check macros {
    set srams 0
    set tiles 0
    set wrong {}
    set middle [expr {([lindex $die 1] + [lindex $die 3]) / 2}]
    foreach macro $macros {
      set name [$macro getName]
      set orient [$macro getOrient]
      lassign [box [$macro getBBox]] x0 y0 x1 y1
      if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
        incr srams
        set lift [expr {$y0 - [lindex $core 1]}]
        if {$orient ni {R0 MY} || $lift < 0 || $lift > round(0.048 * $dbu)} {
          lappend wrong "$name $orient at y [um $y0]"
        }
      } elseif {[regexp {u_tile_(\d+)$} $name -> index]} {
        incr tiles
        set expected [expr {$index >= 4 ? "MX" : "R0"}]
        set facing [expr {abs($y1 - $middle) < abs($y0 - $middle) ? $y1 : $y0}]
        set away 0
        foreach iterm [$macro getITerms] {
          if {[$iterm getSigType] ni {POWER GROUND}} {
            lassign [box [$iterm getBBox]] px0 py0 px1 py1
            if {$py0 > $facing + $dbu || $py1 < $facing - $dbu} {
              incr away
            }
          }
        }
        if {$orient ne $expected || $away} {
          lappend wrong "$name $orient, $away pins away from the spine"
        }
      } else {
        lappend wrong "$name unexpected"
      }
    }
    set figure "$srams SRAMs, $tiles tiles, [llength $wrong] wrong"
    if {[llength $wrong]} {
      append figure " ([join [lrange $wrong 0 3] {; }])"
    }
    verdict [expr {$srams == 7 && $tiles == 8 && [llength $wrong] == 0}] $figure
  }

  # CHANNELS
  # Neighbours in a row with no other macro between them, and tiles facing
  # each other across the spine, which is the channel between the two rows.
  check channels {
    set rows {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq "rse_tile"} {
        dict lappend rows [lindex [box [$macro getBBox]] 1] [box [$macro getBBox]]
      }
    }
    set widest 0
    set pairs 0
    dict for {y tiles} $rows {
      set tiles [lsort -integer -index 0 $tiles]
      foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        set gap [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
        set between 0
        foreach macro $macros {
          incr between [overlap [box [$macro getBBox]] $gap]
        }
        if {!$between} {
          set widest [expr {max($widest, [lindex $right 0] - [lindex $left 2])}]
          incr pairs
        }
      }
    }
    set all_tiles [concat {*}[dict values $rows]]
    foreach lower $all_tiles {
      foreach upper $all_tiles {
        if {[lindex $upper 1] <= [lindex $lower 3]} {
          continue
        }
        if {[lindex $upper 0] >= [lindex $lower 2] || [lindex $lower 0] >= [lindex $upper 2]} {
          continue
        }
        set gap [list [expr {max([lindex $lower 0], [lindex $upper 0])}] [lindex $lower 3] \
          [expr {min([lindex $lower 2], [lindex $upper 2])}] [lindex $upper 1]]
        set between 0
        foreach macro $macros {
          incr between [overlap [box [$macro getBBox]] $gap]
        }
        if {!$between} {
          set widest [expr {max($widest, [lindex $upper 1] - [lindex $lower 3])}]
          incr pairs
        }
      }
    }
    verdict [expr {$pairs > 0 && $widest <= round($max_channel * $dbu)}] \
      [format "widest %.2f um of %d facing pairs (at most %.0f)" [um $widest] $pairs $max_channel]
  }
}

# SCAN CHAINS
set repeater {^(BUF|INV|HB|CKINV)}

# Scan inputs that a net reaches through buffers and inverters: SI pins of
# flops and scan_in pins of tiles. Scan outputs reached go to the named
# variable; other ports on the way are functional and left alone.
proc scan_loads {net ports_name} {
  global repeater
  upvar $ports_name ports
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend loads $iterm
    } elseif {[regexp $repeater [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output ports]
      }
    }
  }
  return $loads
}

proc driven_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

if {$stage_index < 1} {
  puts "chains       left out at stage $stage, stitched after the first placement"
} else {
  check chains {
    set on_chain {}
    set tile_chains {}
    set lengths {}
    set passes_per_chain {}
    for {set chain 0} {$chain < $target_chains} {incr chain} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on scan_in\[$chain\]"
      }
      set net [$port getNet]
      set length 0
      set passes 0
      while 1 {
        set ports {}
        set loads [scan_loads $net ports]
        if {[llength $ports] + [llength $loads] != 1} {
          error "chain $chain breaks after $length flops at net [$net getName]:\
            [llength $loads] scan inputs, ports {$ports}"
        }
        if {[llength $ports]} {
          if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
            error "chain $chain ends at [lindex $ports 0]"
          }
          break
        }
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] isBlock]} {
          # Through a tile chain, which the tile's own check holds to its
          # scan_in and scan_out pins of the same index.
          regexp {\[(\d+)\]} [[[lindex $loads 0] getMTerm] getName] -> index
          set key "[$inst getName] $index"
          if {[dict exists $tile_chains $key]} {
            error "chain $chain passes tile chain $key twice"
          }
          dict set tile_chains $key $chain
          set net [driven_net $inst "scan_out\[$index\]"]
          incr passes
        } else {
          if {[dict exists $on_chain $inst]} {
            error "chain $chain passes [$inst getName] twice"
          }
          dict set on_chain $inst $chain
          set net [driven_net $inst QN]
          incr length
        }
      }
      lappend lengths $length
      dict lappend passes_per_chain $passes $chain
    }

    # Every flop is a scan flop on a chain, with its enable from scan_en.
    set enable_nets {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      dict set enable_nets $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp $repeater [[$inst getMaster] getName]]} {
          lappend pending [driven_net $inst Y]
        }
      }
    }
    set plain 0
    set off_chain 0
    set no_enable 0
    foreach flop $flops {
      if {![string match SDF* [[$flop getMaster] getName]]} {
        incr plain
      } elseif {![dict exists $on_chain $flop]} {
        incr off_chain
      } elseif {![dict exists $enable_nets [[$flop findITerm SE] getNet]]} {
        incr no_enable
      }
    }
    set figure "$target_chains chains of [join [lsort -integer -unique $lengths] /] flops,\
      [dict size $on_chain] of [llength $flops] flops on them, $plain not scan, $off_chain off chain,\
      $no_enable without scan_en"
    set pass [expr {[llength $flops] > 0 && $plain == 0 && $off_chain == 0 && $no_enable == 0}]
    if {$level eq "bowhead_rse"} {
      set tiles 0
      foreach macro $macros {
        incr tiles [expr {[[$macro getMaster] getName] eq "rse_tile"}]
      }
      append figure ", [dict size $tile_chains] of [expr {4 * $tiles}] tile chains passed,\
        tile chains per chain [lsort -integer [dict keys $passes_per_chain]]"
      set pass [expr {$pass && $tiles > 0 && [dict size $tile_chains] == 4 * $tiles
                      && [dict keys $passes_per_chain] eq {2}}]
    }
    verdict $pass $figure
  }
}

# ROUTING LAYERS
check routing {
  set limit [[$tech findLayer $target_layer] getRoutingLevel]
  set settings [flow_values {set_routing_layers.*-signal\s+\S+-(M\d+)}]
  lappend settings {*}[flow_values {set_routing_layers.*-clock\s+\S+-(M\d+)}]
  lappend settings {*}[flow_values {-top_routing_layer\s+(M\d+)}]
  if {![llength $settings]} {
    error "no routing layer setting in $flow_dir"
  }
  set highest [lindex [lsort -integer [lmap name $settings {[$tech findLayer $name] getRoutingLevel}]] end]
  set figure "flow routes up to M$highest"
  set pass [expr {$highest <= $limit}]

  set high_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          incr high_pins [expr {[[$shape getTechLayer] getRoutingLevel] > $limit}]
        }
      }
    }
  }
  append figure ", $high_pins pins above $target_layer"
  set pass [expr {$pass && $high_pins == 0}]

  if {$stage_index < 3} {
    append figure ", wires left out at stage $stage"
  } else {
    set routed 0
    set high_nets 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
      }
      incr routed
      $decoder begin $wire
      set high 0
      while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_PATH || $step == $odb::dbWireDecoder_SHORT || $step == $odb::dbWireDecoder_VWIRE} {
          set high [expr {$high || [[$decoder getLayer] getRoutingLevel] > $limit}]
        } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
          set high [expr {$high || [[[$decoder getTechVia] getTopLayer] getRoutingLevel] > $limit}]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
          set high [expr {$high || [[[$decoder getVia] getTopLayer] getRoutingLevel] > $limit}]
        }
      }
      incr high_nets $high
    }
    append figure ", $high_nets of $routed routed signal nets above $target_layer"
    set pass [expr {$pass && $routed > 0 && $high_nets == 0}]
  }
  verdict $pass $figure
}

# VERDICT
if {$failures} {
  puts "check: FAIL, $failures items"
  exit 1
}
puts "check: PASS"
