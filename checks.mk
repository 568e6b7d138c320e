# LAYOUT TARGETS
# Floorplan, pin, macro, channel, scan and layer targets of a placed level,
# then its SLVT share and the share of flops behind clock gates. The top
# counts its tiles' cells from the placed tile's DEF and reads the tile's
# abstract that it was placed with.
%-targets: $(BUILD)/%/2_place.odb
	env LEVEL=$* DEF=$(BUILD)/$*/2_place.def STAGE=place TILE_DEF=$(BUILD)/rse_tile/2_place.def TILE_LEF=$(bowhead_rse_TILE_VIEWS)/rse_tile.lef \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/check_layout_targets.tcl
	env LEVEL=$* DEF=$(BUILD)/$*/2_place.def TILE_LEF=$(bowhead_rse_TILE_VIEWS)/rse_tile.lef \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/cell_shares.tcl

# CELL BREAKDOWN
# Each level's cells by function, counted on the synthesized netlist that is
# in the build folder. Nothing is rebuilt, so a missing netlist fails.
define cell_breakdown_recipe
	rm -f $(BUILD)/cell_breakdown/$(1).txt
	python3 scripts/cell_breakdown.py $(1) $(BUILD)/$(1)/synth/netlist.v $(PLATFORM_LEFS) $($(1)_MACRO_LEFS) \
	  --output $(BUILD)/cell_breakdown/$(1).txt
endef

cell-breakdown:
	mkdir -p $(BUILD)/cell_breakdown
	$(call cell_breakdown_recipe,rse_tile)
	$(call cell_breakdown_recipe,bowhead_rse)
.PHONY: cell-breakdown

# SPARE TRIAL MAPPING
# Each change that sizes a level's spare cells, mapped onto the spare gates'
# cells alone, with its gates counted by kind into runs/spare_trial.csv.
SPARE_TRIAL_DIR = $(BUILD)/spare_trial
SPARE_TRIAL_LIBS = $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)

define spare_trial_recipe
	$(call spare_trial_synthesis_command,$(1),$(SPARE_TRIAL_LIBS),$(SPARE_TRIAL_DIR)/unused_cells.txt,$(SPARE_TRIAL_DIR)/$(1).v,tests/spare_trial/$(1).sv) \
	  > $(SPARE_TRIAL_DIR)/$(1).log 2>&1 || { tail -5 $(SPARE_TRIAL_DIR)/$(1).log; exit 1; }
endef

spare-trial:
	rm -rf $(SPARE_TRIAL_DIR) && mkdir -p $(SPARE_TRIAL_DIR)
	tclsh scripts/spare_trial.tcl unused $(SPARE_TRIAL_DIR)/unused_cells.txt $(SPARE_TRIAL_LIBS)
	$(call spare_trial_recipe,tap_field_saturation)
	$(call spare_trial_recipe,status_refused_set)
	tclsh scripts/spare_trial.tcl count runs/spare_trial.csv rse_tile:tap_field_saturation:$(SPARE_TRIAL_DIR)/tap_field_saturation.v \
	  bowhead_rse:status_refused_set:$(SPARE_TRIAL_DIR)/status_refused_set.v
.PHONY: spare-trial

# FAULT CASES
# The layout target, cell share, spare cell, flat timing, cell breakdown,
# hand-off spare list and release checks on damaged copies of their inputs,
# made from tests/cases/; each must fail where the undamaged input passes.
# They read both levels' placed and final layouts in BUILD, and the release
# check's case reads the tile of release 1.2 that make release-1.2 rebuilt.
check-faults:
	env BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) RELEASE_DEF=$(RELEASE_1_2_BUILD)/eco/rse_tile/6_eco.def bash scripts/check_faults.sh

# LANDING CHECKS
ci:
	bash scripts/ci.sh

# The rule by which the landing checks make a sign-off run once more
# (scripts/bench_race.py, scripts/bench_run.sh), on cut-down reports and with
# a stand-in for the command.
check-bench-race:
	sh tests/cases/bench_race/run.sh

# The corner check of the Liberty views (scripts/view_corners.py) on damaged
# copies of the tile's fast view: its slow view in its place, one clock-to-
# output table made slower, one arc renamed, the view cut short. Reads the
# views that make rse_tile-views wrote.
check-view-corners:
	env BUILD=$(BUILD) sh tests/cases/view_corners/run.sh rse_tile $(BUILD)/rse_tile
.PHONY: ci check-faults check-bench-race check-view-corners

# SCAN SHIFT SIMULATION
# Shifts a pattern through every chain of a level's final netlist; the top
# reads the tile's final netlist for its eight tiles.
rse_tile-scan-sim: $(BUILD)/rse_tile/5_final.odb
	tclsh scripts/scan_shift_sim.tcl -work $(BUILD)/scan/rse_tile -simulator "$(scan_simulation_command)" rse_tile $(BUILD)/rse_tile/5_final.v

bowhead_rse-scan-sim: $(BUILD)/bowhead_rse/5_final.odb $(BUILD)/rse_tile/5_final.odb
	tclsh scripts/scan_shift_sim.tcl -work $(BUILD)/scan/bowhead_rse -simulator "$(scan_simulation_command)" bowhead_rse $(BUILD)/bowhead_rse/5_final.v $(BUILD)/rse_tile/5_final.v
.PHONY: rse_tile-scan-sim bowhead_rse-scan-sim

# PICTURES FOR THE DOCUMENTS
# Small pictures of the final layouts, written to doc/images/ and committed:
# OpenROAD draws the blocks and the placed cells and writes out where the
# blocks and regions lie, then KLayout's Qt draws their names, a legend and a
# scale bar. $(1) is the level, $(2) microns per pixel.
define image_recipe
	env PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/5_final.def \
	  MACRO_LEFS="$($(1)_MACRO_LEFS)" PICTURE=$(BUILD)/images/$(1).png PICTURE_LABELS=$(BUILD)/images/$(1).txt \
	  PICTURE_RESOLUTION=$(2) $(OPENROAD) -gui -no_settings -exit -no_splash -threads 2 flow/common/picture.tcl \
	  > $(BUILD)/images/$(1).log 2>&1 || { tail -5 $(BUILD)/images/$(1).log; exit 1; }
	env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r flow/common/picture_labels.py -rd picture=$(BUILD)/images/$(1).png \
	  -rd labels=$(BUILD)/images/$(1).txt -rd output=doc/images/$(1).png \
	  -rd note="$(1) final layout, drawn by make images (flow/common/picture.tcl, flow/common/picture_labels.py)" \
	  >> $(BUILD)/images/$(1).log 2>&1 || { tail -5 $(BUILD)/images/$(1).log; exit 1; }
endef

images: $(BUILD)/rse_tile/5_final.odb $(BUILD)/bowhead_rse/5_final.odb
	mkdir -p doc/images $(BUILD)/images
	$(call image_recipe,rse_tile,0.25)
	$(call image_recipe,bowhead_rse,0.5)
.PHONY: images

# DECAP CELLS
# Capacitance and leakage of the kit's decap cells, which the Liberty does
# not describe, measured with the circuit simulator on the kit's netlists
# and models; then the script's bad inputs, each of which must fail it.
decap-cells:
	bash scripts/decap_cells.sh $(BUILD)/decap_cells
	{ echo "# copy of $(BUILD)/decap_cells/decap_cells.csv, written by make decap-cells"; cat $(BUILD)/decap_cells/decap_cells.csv; } > runs/decap_cells.csv

check-decap-cells:
	sh tests/cases/decap_cells/run.sh

# The capacitance and leakage that the decap cells add to each level's final
# layout, from the measured table.
decap-added: $(BUILD)/rse_tile/5_final.odb $(BUILD)/bowhead_rse/5_final.odb
	python3 scripts/decap_added.py runs/decap_cells.csv rse_tile=$(BUILD)/rse_tile/5_final.def bowhead_rse=$(BUILD)/bowhead_rse/5_final.def
.PHONY: decap-cells check-decap-cells decap-added

# PIN TABLE FOR THE DOCUMENTS
# The top's pins by edge and its supply straps, read from its final DEF,
# written to doc/ and committed.
integration-pins: $(BUILD)/bowhead_rse/5_final.odb
	tclsh scripts/pin_table.tcl $(BUILD)/bowhead_rse/5_final.def doc/integration_pins.rst
.PHONY: integration-pins

# SPINE MOUTH
# On the top's clock tree stage, routed globally as its route stage starts:
# the nets that cross the spine's mouth by kind, how full each bin is, and
# the router's expected crowding in the mouth, with every net and with the
# mouth's own nets alone; on its routed stage, the nets that detailed
# routing took far round their pins. The bins are drawn in map.png
# (scripts/mouth_map.py). MOUTH_DIR names the output folder.
MOUTH_DIR ?= $(BUILD)/mouth

bowhead_rse-mouth: $(BUILD)/bowhead_rse/4_route.odb
	rm -rf $(MOUTH_DIR) && mkdir -p $(MOUTH_DIR)
	env $(bowhead_rse_ENV) STAGE=3_cts OUT=$(MOUTH_DIR) $(call layout_command,scripts/mouth_cut.tcl,$(MOUTH_DIR)/cut.log) \
	  > $(MOUTH_DIR)/cut.out 2>&1 || { tail -5 $(MOUTH_DIR)/cut.out; exit 1; }
	env $(bowhead_rse_ENV) STAGE=4_route OUT=$(MOUTH_DIR) $(call layout_command,scripts/mouth_cut.tcl,$(MOUTH_DIR)/detours.log) \
	  > $(MOUTH_DIR)/detours.out 2>&1 || { tail -5 $(MOUTH_DIR)/detours.out; exit 1; }
	python3 scripts/mouth_map.py $(MOUTH_DIR)/bins.csv $(MOUTH_DIR)/macros.csv $(MOUTH_DIR)/mouth_nets.txt $(MOUTH_DIR)/map.png
	cat $(MOUTH_DIR)/mouth_nets.txt $(MOUTH_DIR)/mouth_crowding.txt
	head -1 $(MOUTH_DIR)/detours.txt
.PHONY: bowhead_rse-mouth

# CLOCK ARRIVALS
# The spread of clock arrival at a level's flops, and at the top at its
# tiles' clock pins, on the final layout's extracted parasitics, one corner a
# session (the arrival tables of doc/flow_top.rst and doc/flow.rst).
%-arrivals: THREADS = 2

%-arrivals:
	mkdir -p $(BUILD)/arrivals
	for corner in SS FF; do \
	  env $($*_ENV) CORNERS=$$corner SPEF=$(BUILD)/$*/5_final.spef \
	    $(call layout_command,scripts/clock_arrivals.tcl,$(BUILD)/arrivals/$*_$$corner.log) \
	    > $(BUILD)/arrivals/$*_$$corner.out 2>&1 || { tail -3 $(BUILD)/arrivals/$*_$$corner.out; exit 1; }; \
	  grep '^arrivals' $(BUILD)/arrivals/$*_$$corner.out; \
	done

# RTL EQUIVALENCE WITH RELEASE 1.3
# The tile's RTL against that of the release 1.3 sign-off commit. The tap
# word register now stores each field saturated, so bit 0 of its eight
# fields (tap_fields[0], [16] .. [112]) holds another value than in 1.3 by
# design. The register job runs on tests/equivalence/rse_tile_compared.sv,
# which leaves those eight bits off the ports: every other register and
# output is compared, and the eight registers, which nothing else reads, are
# dropped. The job from reset compares every output of the whole tile, the
# eight bits included, at every tick after a reset.
RELEASE_1_3_COMMIT = b9b5f122425341ddcab89164aff5f8b2f077b985
EQ_TILE_RTL_DIR ?= build/eq_tile_rtl
TILE_COMPARED = tests/equivalence/rse_tile_compared.sv
RELEASE_1_3_TILE_SOURCES = $(addprefix $(EQ_TILE_RTL_DIR)/release_1_3/,$(rse_tile_SOURCES))

define release_1_3_tile_sources
	rm -rf $(EQ_TILE_RTL_DIR)/release_1_3 && mkdir -p $(EQ_TILE_RTL_DIR)/release_1_3
	git archive $(RELEASE_1_3_COMMIT) $(rse_tile_SOURCES) | tar -x -C $(EQ_TILE_RTL_DIR)/release_1_3
endef

rse_tile-rtl-equivalence:
	$(release_1_3_tile_sources)
	$(call rtl_register_equivalence_recipe,rse_tile_compared,$(RELEASE_1_3_TILE_SOURCES) $(TILE_COMPARED),$(rse_tile_SOURCES) $(TILE_COMPARED),$(EQ_TILE_RTL_DIR)/registers,$(LIBERTY_SS))
	$(call rtl_reset_equivalence_recipe,rse_tile,$(RELEASE_1_3_TILE_SOURCES),$(rse_tile_SOURCES),$(EQ_TILE_RTL_DIR)/reset,$(LIBERTY_SS),,rst,1)

# Each case patches a copy of the tile's RTL and must end as not equivalent:
# bit 0 stored without the saturation in the job from reset, since the
# register job leaves that bit out, and bit 1 set by the saturation in the
# register job.
define tile_rtl_case
	rm -rf $(EQ_TILE_RTL_DIR)/cases/$(1) && mkdir -p $(EQ_TILE_RTL_DIR)/cases/$(1)/rtl
	cp $(rse_tile_SOURCES) $(EQ_TILE_RTL_DIR)/cases/$(1)/rtl
	patch -d $(EQ_TILE_RTL_DIR)/cases/$(1) -p1 -s --no-backup-if-mismatch < $(2)
endef

rse_tile-rtl-equivalence-cases:
	$(release_1_3_tile_sources)
	$(call tile_rtl_case,saturation_bit0_or_removed,tests/cases/saturation/saturation_bit0_or_removed.patch)
	$(call rtl_reset_equivalence_recipe,rse_tile,$(RELEASE_1_3_TILE_SOURCES),$(addprefix $(EQ_TILE_RTL_DIR)/cases/saturation_bit0_or_removed/,$(rse_tile_SOURCES)),$(EQ_TILE_RTL_DIR)/cases/saturation_bit0_or_removed/reset,$(LIBERTY_SS),1,rst,1)
	$(call tile_rtl_case,saturation_on_bit1,tests/cases/equivalence/saturation_on_bit1.patch)
	$(call rtl_register_equivalence_recipe,rse_tile_compared,$(RELEASE_1_3_TILE_SOURCES) $(TILE_COMPARED),$(addprefix $(EQ_TILE_RTL_DIR)/cases/saturation_on_bit1/,$(rse_tile_SOURCES)) $(TILE_COMPARED),$(EQ_TILE_RTL_DIR)/cases/saturation_on_bit1/registers,$(LIBERTY_SS),1)
.PHONY: rse_tile-rtl-equivalence rse_tile-rtl-equivalence-cases

# RTL EQUIVALENCE WITH RELEASE 1.4: THE MULTIPLIER
# Release 1.5 writes each Booth row of rtl/rse_tile_multiply.sv without
# copies of its sign, with the rows' sign constants summed into the last
# row: the lanes' first multiplier stage drew 4.75 mW of the tile's 13.98 mW
# in release 1.4's breakdown (runs/18_power_breakdown_1_4.rst), and each of
# its columns above a row's bit 18 reduced up to twelve copies of signs.
# The carry-save rows that the lanes and the receive multiply hold in their
# registers therefore differ from 1.4's, and their sums do not: the job
# compares both versions joined across those registers
# (tests/equivalence/rse_tile_multiply_composed.sv), every product of every
# pair of operands as the lanes and the receive multiply read it. The rest
# of the tile must be 1.4's, file for file, which the first line checks;
# with it, the tile's registers but the rows, and its outputs, are 1.4's.
# The case shifts the sign constants by one place and must end as not
# equivalent.
RELEASE_1_4_COMMIT = f4de8669e84b4d3837fffeb76e2ec60c66f502c2
RELEASE_1_4_MULTIPLY = $(EQ_TILE_RTL_DIR)/release_1_4/rtl/rse_tile_multiply.sv
MULTIPLY_COMPOSED = tests/equivalence/rse_tile_multiply_composed.sv

define release_1_4_multiply
	rm -rf $(EQ_TILE_RTL_DIR)/release_1_4 && mkdir -p $(EQ_TILE_RTL_DIR)/release_1_4
	git archive $(RELEASE_1_4_COMMIT) rtl/rse_tile_multiply.sv | tar -x -C $(EQ_TILE_RTL_DIR)/release_1_4
endef

rse_tile-multiply-equivalence:
	git diff --quiet $(RELEASE_1_4_COMMIT) -- $(filter-out rtl/rse_tile_multiply.sv,$(rse_tile_SOURCES)) \
	  || { echo "tile RTL: files other than rtl/rse_tile_multiply.sv differ from release 1.4 FAIL"; exit 1; }
	$(release_1_4_multiply)
	$(call rtl_register_equivalence_recipe,rse_tile_multiply_composed,$(RELEASE_1_4_MULTIPLY) $(MULTIPLY_COMPOSED),rtl/rse_tile_multiply.sv $(MULTIPLY_COMPOSED),$(EQ_TILE_RTL_DIR)/multiply,$(LIBERTY_SS))

rse_tile-multiply-equivalence-cases:
	$(release_1_4_multiply)
	rm -rf $(EQ_TILE_RTL_DIR)/cases/multiply_sign_row_shifted && mkdir -p $(EQ_TILE_RTL_DIR)/cases/multiply_sign_row_shifted/rtl
	cp rtl/rse_tile_multiply.sv $(EQ_TILE_RTL_DIR)/cases/multiply_sign_row_shifted/rtl
	patch -d $(EQ_TILE_RTL_DIR)/cases/multiply_sign_row_shifted -p1 -s --no-backup-if-mismatch < tests/cases/equivalence/multiply_sign_row_shifted.patch
	$(call rtl_register_equivalence_recipe,rse_tile_multiply_composed,$(RELEASE_1_4_MULTIPLY) $(MULTIPLY_COMPOSED),$(EQ_TILE_RTL_DIR)/cases/multiply_sign_row_shifted/rtl/rse_tile_multiply.sv $(MULTIPLY_COMPOSED),$(EQ_TILE_RTL_DIR)/cases/multiply_sign_row_shifted/job,$(LIBERTY_SS),1)
.PHONY: rse_tile-multiply-equivalence rse_tile-multiply-equivalence-cases

# PORT DRIVERS
# Each functional output of the final tile has release 1.4's buffer,
# inverter and register (flow/rse_tile/port_drivers.tsv, written by
# scripts/port_drivers.py from 1.4's final netlist; the layout sets them
# after placement and holds them). The cases must pass on a matching table
# and fail on a resized driver and on a buffer inserted before the inverter.
PORT_DRIVER_PORTS = tap_valid|tap_word\[\d+\]

rse_tile-port-drivers: $(BUILD)/rse_tile/5_final.odb
	python3 scripts/port_drivers.py --check flow/rse_tile/port_drivers.tsv $(BUILD)/rse_tile/5_final.v '$(PORT_DRIVER_PORTS)'

port-drivers-cases:
	python3 scripts/port_drivers.py --check tests/cases/port_drivers/table.tsv tests/cases/port_drivers/netlist.v 'q|p'
	! python3 scripts/port_drivers.py --check tests/cases/port_drivers/resized.tsv tests/cases/port_drivers/netlist.v 'q|p'
	! python3 scripts/port_drivers.py --check tests/cases/port_drivers/table.tsv tests/cases/port_drivers/buffered.v 'q|p'
	@echo "port drivers cases: a matching table passes, a resized driver and an inserted buffer fail PASS"
.PHONY: rse_tile-port-drivers port-drivers-cases
