# A bad input for scripts/tile_boundary.tcl: the tile's functional
# constraints with port budgets of 100 ps, less than the top's share of its
# paths. make tile-boundary-cases expects the check to compare the shares
# with these budgets and fail.
source constraints/rse_tile/func_clock.sdc
set port_budget 100
source constraints/rse_tile/interfaces.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
