source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/scan_enable_tree.tcl
source $::env(FLOW_COMMON)/spares.tcl
source $::env(FLOW_COMMON)/port_drivers.tcl
read_stage 1_floorplan
read_constraints
run_hook power_prices

# GLOBAL PLACEMENT
# The scan enable is left alone here and buffered by location below.
# The outputs' inverters and their nets to the pins are held too, for the
# port drivers below.
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_enable
set port_chains [hold_port_chains [file join [file dirname [info script]] port_drivers.tsv]]
global_placement -timing_driven -density 0.65
unset_dont_touch $scan_enable
release_port_chains $port_chains

# SPARE CELLS
# Spare gates for later metal-only changes, fixed here, before the chains,
# the repair and the tree, so that no later stage moves them. A change group
# holds twice the trial mapping of one tap field's saturation
# (runs/spare_trial.csv); one stands beside each lane's rounding and each
# tap field, then cover groups follow until every row point is within 15 um
# of a group.
set tap_field_trial {nand2 1 nand4 1 nor2 3 nor4 2 inv 1 oai21 1}
place_spare_cells [spare_change_mix $tap_field_trial] 15.0 $reports/place_spares.txt

# SCAN CHAINS
foreach line [scan_stitch 4 scan_in scan_out] {
  puts "scan stitch: $line"
}

# SCAN ENABLE
# A leaf buffer drives at most 40 scan enable pins, about 30 fF with the wire;
# three cuts of 2,128 pins give 64 leaves of about 33. At 32 a fourth cut
# gave 256 leaves of eight and 341 buffers.
lassign [scan_enable_tree scan_en BUFx4_ASAP7_75t_R 40] loads buffers
puts "scan enable tree: $loads loads, $buffers buffers"

# PORT BUFFERS
# Every input pin gets a buffer of its own, so that no port meets logic
# directly. This comes after the scan stitch, which joins scan_in to the
# first flop of each chain, and after the scan enable tree; the clock and
# the scan enable, held by case analysis, are left out. Every output gets
# one too, so that no port's net also feeds logic inside the tile: the
# timing view gives each output arc the other outputs' largest load, and a
# tap bit that also fed the saturation of bit 0 put 760 ps into the view's
# arc to tap_word[0] where the tile's own timing gave 484 ps.
buffer_ports -inputs
buffer_ports -outputs

# PORT DRIVERS
# Every functional output keeps release 1.4's cells from the register to the
# pin (port_drivers.tsv, written from 1.4's final netlist by
# scripts/port_drivers.py): the top's share of each port's path and the
# tile's timing views count on them.
puts "port drivers: [apply_port_drivers [file join [file dirname [info script]] port_drivers.tsv]] outputs"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# SUPPLY
# The scan buffers, port buffers and repair buffers join the grid here, and
# the stage stops if any cell is left off it.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/place_grid_$net.rpt
}

# REPORTS
set chain_file [open $reports/scan_chains.txt w]
foreach length [scan_chain_lengths 4 scan_in scan_out] chain {0 1 2 3} {
  puts $chain_file "chain $chain: $length flops"
}
close $chain_file
# Clocks are ideal before the tree; the SDC adds the uncertainty and derates.
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_wns > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
run_hook place_reports
write_stage 2_place
write_verilog $build/2_place.v
