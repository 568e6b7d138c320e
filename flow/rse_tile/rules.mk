rse_tile_SOURCES = rtl/rse_pkg.sv rtl/rse_clock_gate.sv rtl/rse_tile_multiply.sv rtl/rse_lane.sv rtl/rse_tile.sv
rse_tile_SDC_FUNC = constraints/rse_tile/func.sdc
rse_tile_SDC_FILES = constraints/rse_tile/func.sdc constraints/rse_tile/shift.sdc constraints/rse_tile/interfaces.sdc

$(eval $(call level_rules,rse_tile))
