# A bad input for scripts/tile_boundary.tcl: the tile's functional
# constraints with every port budget at 100 ps, less than the top's share of
# its paths. make tile-boundary-cases expects the check to read these
# budgets back from the timer and fail on them.
source constraints/rse_tile/func_clock.sdc
foreach group [array names port_budget] {
  set port_budget($group) 100
}
source constraints/rse_tile/interfaces.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_case_analysis 0 [get_ports scan_en]
