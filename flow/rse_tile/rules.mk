rse_tile_SOURCES = rtl/rse_pkg.sv rtl/rse_clock_gate.sv rtl/rse_tile_multiply.sv rtl/rse_lane.sv rtl/rse_tile.sv
rse_tile_SDC_FUNC = constraints/rse_tile/func_layout.sdc
rse_tile_SDC_VIEWS = constraints/rse_tile/views.sdc
rse_tile_SDC_FILES = constraints/rse_tile/func_layout.sdc constraints/rse_tile/func.sdc constraints/rse_tile/func_clock.sdc constraints/rse_tile/shift.sdc \
  constraints/rse_tile/interfaces.sdc constraints/rse_tile/views.sdc

$(eval $(call level_rules,rse_tile))

# LATER STAGES
# Setup is repaired at SS and hold at FF.
$(eval $(call layout_stage,rse_tile,2_place,3_cts,clock.tcl,SS FF))
$(eval $(call layout_stage,rse_tile,3_cts,4_route,route.tcl,SS FF))
$(eval $(call layout_stage,rse_tile,4_route,5_final,final.tcl,SS FF))

$(eval $(call timing_rules,rse_tile,5_final))
$(eval $(call gds_rules,rse_tile,5_final))

rse_tile-clock: $(BUILD)/rse_tile/3_cts.odb
rse_tile-route: $(BUILD)/rse_tile/4_route.odb
rse_tile-final: $(BUILD)/rse_tile/5_final.odb
.PHONY: rse_tile-clock rse_tile-route rse_tile-final

# VIEWS
# The placed tile's views let the top start with the real outline; the views
# of the routed tile, under the names that the top reads, are the hand-off.
$(eval $(call view_rules,rse_tile,2_place,$(BUILD)/rse_tile/views_place,views-place))
$(eval $(call view_rules,rse_tile,5_final,$(BUILD)/rse_tile,views))
