# The top is synthesized with the tile as a black box and its own logic
# flat. Synthesis and layout read the tile's abstract and timing views from
# the folder that the tile flow writes them to: the routed tile's by default,
# or the placed tile's (bowhead_rse_TILE_VIEWS=$(BUILD)/rse_tile/views_place)
# to start before the tile is routed.
bowhead_rse_TILE_VIEWS ?= $(BUILD)/rse_tile
bowhead_rse_TILE_GDS ?= $(BUILD)/rse_tile/5_final.gds
bowhead_rse_FAKERAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
bowhead_rse_FAKERAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

bowhead_rse_SOURCES = rtl/rse_pkg.sv $(filter-out rtl/rse_pkg.sv,$(wildcard rtl/*.sv))
bowhead_rse_SDC_FUNC = constraints/bowhead_rse/func.sdc
bowhead_rse_SDC_VIEWS = constraints/bowhead_rse/views.sdc
bowhead_rse_SDC_FILES = constraints/bowhead_rse/func.sdc constraints/bowhead_rse/shift.sdc constraints/bowhead_rse/interfaces.sdc
bowhead_rse_BLACKBOXES = rse_tile
bowhead_rse_MACRO_LEFS = $(bowhead_rse_FAKERAM_LEF) $(bowhead_rse_TILE_VIEWS)/rse_tile.lef
bowhead_rse_MACRO_LIBS = $(bowhead_rse_FAKERAM_LIB) $(bowhead_rse_TILE_VIEWS)/rse_tile_SS.lib
bowhead_rse_MACRO_LIBS_SS = $(bowhead_rse_FAKERAM_LIB) $(bowhead_rse_TILE_VIEWS)/rse_tile_SS.lib
bowhead_rse_MACRO_LIBS_TT = $(bowhead_rse_FAKERAM_LIB) $(bowhead_rse_TILE_VIEWS)/rse_tile_TT.lib
bowhead_rse_MACRO_LIBS_FF = $(bowhead_rse_FAKERAM_LIB) $(bowhead_rse_TILE_VIEWS)/rse_tile_FF.lib

# The platform has no layout of the memory: the GDS takes it from its LEF.
bowhead_rse_MACRO_GDS = $(bowhead_rse_TILE_GDS)
bowhead_rse_GDS_ABSTRACTS = fakeram_256x128

$(eval $(call level_rules,bowhead_rse))

# The tile's views are built before the top's synthesis and layout read them.
$(BUILD)/bowhead_rse/synth/netlist.v: $(addprefix $(bowhead_rse_TILE_VIEWS)/rse_tile_,SS.lib TT.lib FF.lib)
$(BUILD)/bowhead_rse/1_floorplan.odb: $(bowhead_rse_MACRO_LEFS) $(bowhead_rse_MACRO_LIBS)

# LATER STAGES
# Setup is repaired at SS and hold at FF.
$(eval $(call layout_stage,bowhead_rse,2_place,3_cts,clock.tcl,SS FF))
$(eval $(call layout_stage,bowhead_rse,3_cts,4_route,route.tcl,SS FF))
$(eval $(call layout_stage,bowhead_rse,4_route,4_eco,eco.tcl,SS FF))
$(eval $(call layout_stage,bowhead_rse,4_eco,4_vt,vt.tcl,SS FF))
$(eval $(call layout_stage,bowhead_rse,4_vt,5_final,final.tcl,SS FF))

$(eval $(call timing_rules,bowhead_rse,5_final))
$(eval $(call gds_rules,bowhead_rse,5_final))
$(BUILD)/bowhead_rse/stamps/gds_5_final.sha256: $(bowhead_rse_TILE_GDS)

bowhead_rse-clock: $(BUILD)/bowhead_rse/3_cts.odb
bowhead_rse-route: $(BUILD)/bowhead_rse/4_route.odb
bowhead_rse-eco: $(BUILD)/bowhead_rse/4_eco.odb
bowhead_rse-vt: $(BUILD)/bowhead_rse/4_vt.odb
bowhead_rse-final: $(BUILD)/bowhead_rse/5_final.odb
.PHONY: bowhead_rse-clock bowhead_rse-route bowhead_rse-eco bowhead_rse-vt bowhead_rse-final

# HAND-OFF VIEWS
# The abstract LEF and one Liberty view per corner of the final top. The
# abstract follows the L and leaves the notch to the chip.
bowhead_rse_ABSTRACT = flow/bowhead_rse/abstract.tcl
$(eval $(call view_rules,bowhead_rse,5_final,$(BUILD)/bowhead_rse/views,views))
