# A bad input for scripts/tile_boundary.tcl: the tile's functional
# constraints with every group at its own budget but ray_phasor, which is
# given the lane_en budget, far under its share. make tile-boundary-cases
# expects ray_phasor to fail while ray_control, lane_en and rst pass, since
# each pin is judged against its own group's budget.
source constraints/rse_tile/func_clock.sdc
set port_budget(ray_phasor) $port_budget(lane_en)
source constraints/rse_tile/interfaces.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_case_analysis 0 [get_ports scan_en]
