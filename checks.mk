# LAYOUT TARGETS
# Floorplan, pin, macro, channel, scan and layer targets of a placed level,
# then its SLVT share and the share of flops behind clock gates.
%-targets: $(BUILD)/%/2_place.odb
	env LEVEL=$* DEF=$(BUILD)/$*/2_place.def STAGE=place $(OPENROAD) -exit -no_splash -threads 2 scripts/check_layout_targets.tcl
	env LEVEL=$* DEF=$(BUILD)/$*/2_place.def $(OPENROAD) -exit -no_splash -threads 2 scripts/cell_shares.tcl

check-faults:
	bash tests/faults/run.sh

# LANDING CHECKS
ci:
	bash scripts/ci.sh
.PHONY: ci check-faults

# SCAN SHIFT SIMULATION
# Shifts a pattern through every chain of a level's final netlist; the top
# reads the tile's final netlist for its eight tiles.
rse_tile-scan-sim: $(BUILD)/rse_tile/5_final.odb
	tclsh scripts/scan_shift_sim.tcl -work $(BUILD)/scan/rse_tile -simulator "$(scan_simulation_command)" rse_tile $(BUILD)/rse_tile/5_final.v

bowhead_rse-scan-sim: $(BUILD)/bowhead_rse/5_final.odb $(BUILD)/rse_tile/5_final.odb
	tclsh scripts/scan_shift_sim.tcl -work $(BUILD)/scan/bowhead_rse -simulator "$(scan_simulation_command)" bowhead_rse $(BUILD)/bowhead_rse/5_final.v $(BUILD)/rse_tile/5_final.v
.PHONY: rse_tile-scan-sim bowhead_rse-scan-sim

# PICTURES FOR THE DOCUMENTS
# Small pictures of the final layouts, written to doc/images/ and committed.
images: $(BUILD)/rse_tile/5_final.odb $(BUILD)/bowhead_rse/5_final.odb
	mkdir -p doc/images
	env PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/rse_tile/5_final.def \
	  PICTURE=doc/images/rse_tile.png PICTURE_RESOLUTION=0.25 $(OPENROAD) -exit -no_splash -threads 2 flow/common/picture.tcl > $(BUILD)/images_tile.log 2>&1
	env PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/bowhead_rse/5_final.def \
	  MACRO_LEFS="$(bowhead_rse_MACRO_LEFS)" PICTURE=doc/images/bowhead_rse.png PICTURE_RESOLUTION=0.6 \
	  $(OPENROAD) -exit -no_splash -threads 2 flow/common/picture.tcl > $(BUILD)/images_top.log 2>&1
.PHONY: images
