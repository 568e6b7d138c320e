rse_tile_SOURCES = rtl/rse_pkg.sv rtl/rse_clock_gate.sv rtl/rse_tile_multiply.sv rtl/rse_lane.sv rtl/rse_tile.sv
rse_tile_SDC_FUNC = constraints/rse_tile/func_layout.sdc
rse_tile_SDC_VIEWS = constraints/rse_tile/views.sdc
rse_tile_SDC_FILES = constraints/rse_tile/func_layout.sdc constraints/rse_tile/func.sdc constraints/rse_tile/func_clock.sdc constraints/rse_tile/shift.sdc \
  constraints/rse_tile/interfaces.sdc constraints/rse_tile/views.sdc

# PORT ACTIVITY
# Placement, the tree and repair price power by the tile bench's full-load
# run (test=workload, as sign-off's power check runs it) over its first
# 2,160 edges, about 1.6 us: its ports as a VCD. The functional outputs keep
# release 1.4's drivers (port_drivers.tsv).
rse_tile_ACTIVITY_VCD = $(BUILD)/rse_tile/activity/workload.vcd
rse_tile_BENCH_SOURCES = $(rse_tile_SOURCES) sim/icg_model.sv model/rse_model_pkg.sv tb/rse_tile_tb.sv
rse_tile_STAGE_INPUTS = $(rse_tile_ACTIVITY_VCD) $(layout_stage_hooks) flow/rse_tile/port_drivers.tsv
rse_tile_LAYOUT_ENV = POWER_TEST_VCD=$(rse_tile_ACTIVITY_VCD) POWER_TEST_SCOPE=rse_tile_tb/dut
rse_tile_SYNTH_ENV = SYNTH_ACTIVITY=$(rse_tile_ACTIVITY_VCD) SYNTH_ACTIVITY_SCOPE=rse_tile_tb/dut

$(rse_tile_ACTIVITY_VCD): $(rse_tile_BENCH_SOURCES)
	mkdir -p $(dir $@)
	$(call port_activity_simulation_command,rse_tile_tb,$(rse_tile_BENCH_SOURCES) +test=workload +seed=1 +period_ns=0.7398,1,1600000,$@) \
	  > $(dir $@)/workload.log 2>&1 || { tail -5 $(dir $@)/workload.log; echo "port activity: $@ not written FAIL"; exit 1; }

$(eval $(call level_rules,rse_tile))

# LATER STAGES
# Setup is repaired at SS and hold at FF.
$(eval $(call layout_stage,rse_tile,2_place,3_cts,clock.tcl,SS FF))
$(eval $(call layout_stage,rse_tile,3_cts,4_route,route.tcl,SS FF))
$(eval $(call layout_stage,rse_tile,4_route,4_vt,vt.tcl,SS FF))
$(eval $(call layout_stage,rse_tile,4_vt,5_final,final.tcl,SS FF))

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
