source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_COMMON)/reports.tcl
read_stage 2_place
read_constraints

# CLOCK WIRES
# The tree is estimated with M5's values, the middle of its layers M4 to M7,
# in place of the platform's average clock wire, which is about 2.7 times as
# resistive.
set_wire_rc -clock -layer M5

# MEMORY CLOCKS
# Left on the clock, the seven memories would be balanced as a macro tree of
# their own, apart from the registers that they talk to. Their clock pins
# are taken off before the tree is built and joined to the register tree
# after it.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin
    $pin disconnect
  }
}

# CLOCK TREE
# Each tile's clock pin is driven by its own clock gate beside the pin. The
# tree is built in LVT buffers and balanced against the insertion delay that
# each tile's timing view gives, so that the tile's registers are clocked
# about with the top's. Skew is bounded so that it is not spent on data
# paths, since the port budgets count from the mean arrival.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 25

# Each memory gets a clock buffer of its own beside its clock pin, so that
# its 25 fF clock pin loads no net of the registers. The buffer is fed from
# the net two buffers above the leaf buffer nearest to the memory, which
# clocks the memory about one buffer, some 25 ps at FF, ahead of the
# registers around it. The memories' inputs need 50 ps of hold against
# about 40 ps of clock to output, and their setup paths have over 150 ps to
# spare. Against a memory clock on the nearest leaf net this halved the hold
# buffers of the tree stage (1,487 to 743).
proc free_leaf_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set registers 0
    foreach load [$output getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend buffers $inst
    }
    lappend buffers {*}[free_leaf_buffers $output]
  }
  return $buffers
}

set leaf_buffers [free_leaf_buffers [[$block findBTerm clk] getNet]]
foreach pin $memory_clocks {
  lassign [$pin getAvgXY] - x y
  set best ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $buffer $distance]
    }
  }
  lassign $best buffer distance
  set net [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set memory [$pin getInst]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_[$memory getName]]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $net
  set memory_net [odb::dbNet_create $block clknet_[$memory getName]]
  $memory_net setSigType CLOCK
  [$driver findITerm Y] connect $memory_net
  $pin connect $memory_net
  puts [format "memory clock: %s from %s, above %s, %.1f um away" [$memory getName] [$net getName] \
    [$buffer getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# TILE CLOCK DELAY
# The tree balances each tile's clock pin against the insertion delay that
# the tile's timing view gives at SS. At FF, and more so on global routes,
# the tile's registers then ran about 40 ps ahead of the top's, and hold
# failed on the return words of every tile (about 1,000 hold buffers). Two
# buffers after each tile's clock gate, about 25 ps at FF, put both sides of
# the tile's ports inside their hold windows: on global routes the return
# words kept 6 ps and the tile inputs 16 ps of hold slack without buffers.
for {set index 0} {$index < 8} {incr index} {
  foreach stage {0 1} {
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins u_tile_$index/clk] \
      -buffer_name tile_clock_delay_${index}_$stage -net_name tile_clock_${index}_$stage]
    [[[$block findInst [get_full_name $delay]] findITerm Y] getNet] setSigType CLOCK
  }
}
set_propagated_clock [all_clocks]

# The tree stays as built: repair must neither resize its buffers (to SLVT
# among others) nor move its latencies.
set clock_cells {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend clock_cells [$inst getName]
  }
}
set_dont_touch [get_cells $clock_cells]
puts "clock tree: [llength $clock_cells] buffers"

# PORT BUDGETS
# Sourced again behind the tree, so that the port delays count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_reports 3_cts_tree

# TIMING REPAIR
# Setup is repaired at SS and hold at FF. The memories' inputs need about
# 50 ps of hold, so the kit's hold buffers (HB, barred from synthesis with
# the other weak cells) are allowed here, in RVT.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# New buffers join the supply nets by the floorplan's rules.
global_connect

# REPORTS
estimate_parasitics -placement
check_clock_cells
clock_reports 3_cts
stage_reports 3_cts
run_hook clock_reports
write_stage 3_cts
