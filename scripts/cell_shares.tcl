# SETTINGS
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set max_slvt 25.0
set min_gated 90.0
set repeater {^(BUF|INV|HB|CKINV)}

# READ
# The cells come from NETLIST or DEF. Names and pins are all that is used,
# so no Liberty is read and its absence is not reported.
suppress_message ORD 2011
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
  if {[info exists ::env(DEF)]} {
    set source $::env(DEF)
    read_def $source
  } else {
    set source $::env(NETLIST)
    read_verilog $source
    link_design $level
  }
} message]} {
  puts "read         FAIL  $message"
  exit 1
}
set block [ord::get_db_block]
puts "level $level, $source"

# SLVT SHARE
# Taps, fill and decap cells are physical only and not counted.
set cells 0
set slvt 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    lappend flops $inst
  }
}
set failures 0
if {$cells == 0} {
  puts "slvt         FAIL  no cells counted"
  incr failures
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $max_slvt ? "PASS" : "FAIL"}]
  puts [format "slvt         %s  %d of %d cells, %.1f%% (at most %.0f%%)" $verdict $slvt $cells $share $max_slvt]
  incr failures [expr {$verdict ne "PASS"}]
}

# GATED FLOPS
# A flop is behind a gate when its clock pin's net is driven by a clock
# gate's GCLK, through buffers and inverters only. A clock tree is far
# shallower than 64 levels, which only stops a loop.
proc behind_gate {net} {
  global repeater
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]] && [[$driver getMTerm] getName] eq "GCLK"} {
      return 1
    }
    if {![regexp $repeater [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set gated 0
foreach flop $flops {
  incr gated [behind_gate [[$flop findITerm CLK] getNet]]
}
if {[llength $flops] == 0} {
  puts "gated_flops  FAIL  no flops counted"
  incr failures
} else {
  set share [expr {100.0 * $gated / [llength $flops]}]
  set verdict [expr {$share >= $min_gated ? "PASS" : "FAIL"}]
  puts [format "gated_flops  %s  %d of %d flops, %.1f%% behind clock gates (at least %.0f%%)" \
    $verdict $gated [llength $flops] $share $min_gated]
  incr failures [expr {$verdict ne "PASS"}]
}

# VERDICT
if {$failures} {
  puts "cell shares: FAIL, $failures items"
  exit 1
}
puts "cell shares: PASS"
