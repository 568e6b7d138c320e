source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
read_stage 2_place
read_constraints
run_hook power_prices

# CLOCK WIRES
# The tree is estimated with M5's values, the middle of its layers M4 to M6,
# in place of the platform's average clock wire, which is about 2.7 times as
# resistive.
set_wire_rc -clock -layer M5

# CLOCK TREE
# Six clock gates (input stage, four lanes, output word) hold all but a few
# dozen registers. The tree is built in LVT buffers below each gate and
# balanced against the free branch; skew is bounded so that it is not spent
# on data paths, since the port budgets count from the mean arrival. The
# leaves aim at a slew of 70 ps at the registers, in place of the 37.5 ps
# that the libraries' pace gives: the tree of release 1.4 drew 1.21 mW of
# the tile's 13.98 mW at full load in 105 buffers, most of them BUFx8 and
# BUFx12 leaves of 20 to 40 registers; at 70 ps it drew 1.11 mW in 99
# (runs/20_power_attempt_1.rst).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 20 -max_slew 70
set_propagated_clock [all_clocks]

# The tree stays as built: repair must neither resize its buffers (to SLVT
# among others) nor move its latencies.
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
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
read_sdc $::env(SDC_FUNC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_reports 3_cts_tree

# TIMING REPAIR
# Setup is repaired at SS and hold at FF. Hold keeps 6 ps in hand, the most
# by which flat timing of a block inside the top was seen to read worse.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
check_clock_cells
clock_reports 3_cts
stage_reports 3_cts
run_hook clock_reports
write_stage 3_cts
