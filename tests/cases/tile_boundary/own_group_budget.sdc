# A bad input for scripts/tile_boundary.tcl: the tile's functional
# constraints with ray_control, lane_en and rst given budgets that pass on
# the layouts of release 1.3 (at least the top's share plus 20 ps, at most
# the period less the uncertainty, the tile's need and 20 ps), and
# ray_phasor given the lane_en budget, about 140 ps under its share. make
# tile-boundary-cases expects ray_phasor to fail while those three pass,
# since each pin is judged against its own group's budget.
source constraints/rse_tile/func_clock.sdc
set port_budget(ray_control) 420
set port_budget(lane_en) 240
set port_budget(rst) 255
set port_budget(ray_phasor) $port_budget(lane_en)
source constraints/rse_tile/interfaces.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
