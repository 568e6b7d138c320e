# RELEASE 1.2: SYMMETRIC TAP SATURATION AS A METAL-ONLY CHANGE
# The RTL, model, bench, flow and constraints of release 1.1 stay as they
# are, so that make rebuilds 1.1's layouts. The release's RTL, model and
# bench changes are eco/release_1_2.patch, applied to a copy of rtl/, model/
# and tb/ under ECO_SRC.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/release_1_2.patch
ECO_COPIED = $(wildcard rtl/*.sv model/*.sv tb/*.sv)

$(ECO_DIR)/stamps/sources.sha256: FORCE
	$(call content_stamp,$@,$(ECO_COPIED) $(ECO_PATCH),)

$(ECO_SRC)/patched: $(ECO_DIR)/stamps/sources.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

eco-sources: $(ECO_SRC)/patched
.PHONY: eco-sources

# THE BASE OF RELEASE 1.1
# The ECO starts only from the layouts that release 1.1 signed off: a level's
# rebuilt final DEF must hash to the sum that doc/release_notes.rst records
# for 1.1, or the build stops here. The stamp holds the checked sum.
$(BUILD)/%/stamps/base_1_1.sha256: $(BUILD)/%/5_final.odb scripts/check_base.py FORCE
	@mkdir -p $(dir $@)
	python3 scripts/check_base.py $* $(BUILD)/$*/5_final.def doc/release_notes.rst 1.1
	@sha256sum $(BUILD)/$*/5_final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

%-base-check: $(BUILD)/%/stamps/base_1_1.sha256
	@true
.PHONY: rse_tile-base-check bowhead_rse-base-check

# THE TILE'S ECO
# 1. Synthesis of the patched RTL, which sign-off's equivalence check takes
#    as the reference of the ECO layout.
# 2. The changed cones (scripts/eco_cones.py): the endpoints whose leaves
#    differ between the elaborations of the base and of the patched RTL,
#    each cone written from the patched synthesis and mapped by synthesis
#    onto the spare gates' cells alone, then listed as edits.
# 3. flow/rse_tile/eco.tcl connects the spare gates on the base's routed
#    database (stage 6_eco_edit); every net keeps its wires.
# 4. scripts/eco_cut.py takes the first-metal vias off the pins that nets
#    lost, and the stubs that this leaves on M1 to M3.
# 5. flow/rse_tile/eco_route.tcl routes only what is new, with every other
#    net held, on M2 to M3 first and one layer more each time the router
#    leaves a violation (ECO_ROUTE_LAYERS): the new nets whole, and a branch
#    from the driver to the new pins of each net that gained pins. Where
#    the router leaves a violation on a branch, that net is routed whole in
#    the next pass.
# 6. scripts/eco_splice.py puts the changed nets' wiring into the cut DEF,
#    fails if any other net, cell or section differs from the base, and
#    prints the layers that the change adds to or takes from.
# 7. flow/rse_tile/eco_final.tcl writes the database, netlist and
#    parasitics (stage 6_eco); then the abstract, one Liberty view per
#    corner (each in a session of its own), the GDS and the timing reports.
ECO_TILE = $(ECO_DIR)/rse_tile
ECO_CONES = $(ECO_TILE)/cones
ECO_TILE_SOURCES = $(addprefix $(ECO_SRC)/,$(rse_tile_SOURCES))
ECO_ROUTE_LAYERS = M3 M4 M5 M6
ECO_ICG_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ECO_TILE_ENV = LEVEL=rse_tile BUILD_DIR=$(ECO_TILE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_COMMON=flow/common \
  SDC_FUNC=$(rse_tile_SDC_FUNC) SDC_VIEWS=$(rse_tile_SDC_VIEWS) $(layout_hooks)

$(ECO_TILE)/stamps/synthesis.sha256: $(ECO_SRC)/patched FORCE
	$(call content_stamp,$@,$(ECO_TILE_SOURCES) $(rse_tile_SDC_FILES) tools/synth.tcl,$(PLATFORM_DIR))

$(ECO_TILE)/synth/netlist.v: $(ECO_TILE)/stamps/synthesis.sha256
	rm -rf $(ECO_TILE)/synth && mkdir -p $(ECO_TILE)/synth
	env SYNTH_TOP=rse_tile SYNTH_SOURCES="$(ECO_TILE_SOURCES)" SYNTH_SDC=$(rse_tile_SDC_FUNC) SYNTH_OUT=$(ECO_TILE)/synth \
	  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(synthesis_command) > $(ECO_TILE)/synth/synthesis.log 2>&1 || { tail -20 $(ECO_TILE)/synth/synthesis.log; exit 1; }

$(ECO_TILE)/stamps/cones.sha256: $(ECO_TILE)/synth/netlist.v $(BUILD)/rse_tile/stamps/base_1_1.sha256 FORCE
	$(call content_stamp,$@,$(ECO_TILE)/synth/netlist.v $(BUILD)/rse_tile/stamps/base_1_1.sha256 $(BUILD)/rse_tile/5_final.v \
	  $(rse_tile_SOURCES) $(ECO_TILE_SOURCES) scripts/eco_cones.py scripts/spare_trial.tcl flow/common/spares.tcl,$(PLATFORM_DIR))

$(ECO_CONES)/edits.tcl: $(ECO_TILE)/stamps/cones.sha256
	rm -rf $(ECO_CONES) && mkdir -p $(ECO_CONES)
	$(call elaboration_command,rse_tile,$(ECO_ICG_LIB),$(ECO_CONES)/base.json,$(ECO_CONES)/base.v,$(rse_tile_SOURCES)) \
	  > $(ECO_CONES)/base.log 2>&1 || { tail -5 $(ECO_CONES)/base.log; exit 1; }
	$(call elaboration_command,rse_tile,$(ECO_ICG_LIB),$(ECO_CONES)/patched.json,$(ECO_CONES)/patched.v,$(ECO_TILE_SOURCES)) \
	  > $(ECO_CONES)/patched.log 2>&1 || { tail -5 $(ECO_CONES)/patched.log; exit 1; }
	python3 scripts/eco_cones.py cones $(ECO_CONES)/base.json $(ECO_CONES)/patched.json $(BUILD)/rse_tile/5_final.v \
	  $(ECO_TILE)/synth/netlist.v $(ECO_CONES) $(LIBERTY_SS)
	tclsh scripts/spare_trial.tcl unused $(ECO_CONES)/unused_cells.txt $(SPARE_TRIAL_LIBS)
	for module in $$(sed -n 's/^ *"module": "\(.*\)",$$/\1/p' $(ECO_CONES)/cones.json); do \
	  $(call spare_trial_synthesis_command,$$module,$(SPARE_TRIAL_LIBS),$(ECO_CONES)/unused_cells.txt,$(ECO_CONES)/$${module}_mapped.v,$(ECO_CONES)/$$module.sv) \
	    > $(ECO_CONES)/$$module.log 2>&1 || { tail -5 $(ECO_CONES)/$$module.log; exit 1; }; \
	done
	python3 scripts/eco_cones.py edits $(ECO_CONES)

$(ECO_TILE)/stamps/edit.sha256: $(ECO_CONES)/edits.tcl FORCE
	$(call content_stamp,$@,$(ECO_CONES)/edits.tcl $(BUILD)/rse_tile/stamps/base_1_1.sha256 flow/rse_tile/eco.tcl \
	  flow/common/setup.tcl flow/common/spares.tcl,$(PLATFORM_DIR))

$(ECO_TILE)/6_eco_edit.odb: $(ECO_TILE)/stamps/edit.sha256
	env $(ECO_TILE_ENV) ECO_BASE=$(BUILD)/rse_tile/5_final.odb ECO_EDITS=$(ECO_CONES)/edits.tcl \
	  ECO_REPORT=$(ECO_TILE)/spares_used.txt ECO_CHANGED=$(ECO_TILE)/changed_nets.txt ECO_BRANCHES=$(ECO_TILE)/branches.txt \
	  ECO_LOST=$(ECO_TILE)/lost_pins.txt \
	  $(call layout_command,flow/rse_tile/eco.tcl,$(ECO_TILE)/6_eco_edit.log) > /dev/null
	grep '^eco:' $(ECO_TILE)/6_eco_edit.log

$(ECO_TILE)/6_eco_cut.def: $(ECO_TILE)/6_eco_edit.odb scripts/eco_cut.py
	python3 scripts/eco_cut.py $(ECO_TILE)/6_eco_edit.def $(ECO_TILE)/lost_pins.txt $(ECO_TILE)/branches.txt $@ \
	  $(ECO_TILE)/cut_whole_nets.txt $(filter-out %_tech_1x_201209.lef,$(PLATFORM_LEFS))

$(ECO_TILE)/stamps/route.sha256: $(ECO_TILE)/6_eco_cut.def FORCE
	$(call content_stamp,$@,$(ECO_TILE)/6_eco_cut.def $(ECO_TILE)/changed_nets.txt $(ECO_TILE)/branches.txt flow/rse_tile/eco_route.tcl flow/common/setup.tcl,$(PLATFORM_DIR) $(ECO_ROUTE_LAYERS))

$(ECO_TILE)/6_eco_route.def: $(ECO_TILE)/stamps/route.sha256
	rm -f $@ $(ECO_TILE)/6_eco_route_M*.def $(ECO_TILE)/whole_nets.txt
	touch $(ECO_TILE)/whole_nets.txt
	for layer in $(ECO_ROUTE_LAYERS); do \
	  for pass in 1 2 3; do \
	    if env $(ECO_TILE_ENV) ECO_INPUT=$(ECO_TILE)/6_eco_cut.def ECO_CHANGED=$(ECO_TILE)/changed_nets.txt ECO_BRANCHES=$(ECO_TILE)/branches.txt \
	      ECO_WHOLE=$(ECO_TILE)/whole_nets.txt ECO_RETRY=$(ECO_TILE)/retry_nets.txt ECO_TOP_LAYER=$$layer \
	      ECO_ROUTED=$(ECO_TILE)/6_eco_route_$$layer.def \
	      $(call layout_command,flow/rse_tile/eco_route.tcl,$(ECO_TILE)/6_eco_route_$${layer}_$$pass.log) > /dev/null; then \
	      grep '^eco route:' $(ECO_TILE)/6_eco_route_$${layer}_$$pass.log; cp $(ECO_TILE)/6_eco_route_$$layer.def $@; exit 0; \
	    fi; \
	    grep '^eco route:' $(ECO_TILE)/6_eco_route_$${layer}_$$pass.log; \
	    [ -s $(ECO_TILE)/retry_nets.txt ] || break; \
	    cat $(ECO_TILE)/retry_nets.txt >> $(ECO_TILE)/whole_nets.txt; \
	  done; \
	done; echo "eco route: FAIL, no layer range in $(ECO_ROUTE_LAYERS) routed cleanly"; exit 1

$(ECO_TILE)/6_eco.def: $(ECO_TILE)/6_eco_route.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(ECO_TILE)/6_eco_cut.def $< $(ECO_TILE)/changed_nets.txt $(BUILD)/rse_tile/5_final.def $@

$(ECO_TILE)/stamps/final.sha256: $(ECO_TILE)/6_eco.def FORCE
	$(call content_stamp,$@,$(ECO_TILE)/6_eco.def flow/rse_tile/eco_final.tcl flow/common/setup.tcl flow/common/reports.tcl $(rse_tile_SDC_FILES),$(PLATFORM_DIR))

$(ECO_TILE)/6_eco.odb: $(ECO_TILE)/stamps/final.sha256
	env $(ECO_TILE_ENV) CORNERS="SS FF" $(call layout_command,flow/rse_tile/eco_final.tcl,$(ECO_TILE)/6_eco.log) > /dev/null
	grep '^eco final:' $(ECO_TILE)/6_eco.log
	head -5 $(ECO_TILE)/reports/6_eco_summary.txt

# Views of the ECO tile, each Liberty corner in a session of its own.
$(ECO_TILE)/stamps/views.sha256: $(ECO_TILE)/6_eco.odb FORCE
	$(call content_stamp,$@,$(ECO_TILE)/6_eco.def $(ECO_TILE)/6_eco.spef flow/rse_tile/eco_final.tcl flow/common/abstract.tcl flow/common/timing_view.tcl \
	  flow/common/setup.tcl $(rse_tile_SDC_FILES),$(PLATFORM_DIR))

$(ECO_TILE)/views/rse_tile.lef: $(ECO_TILE)/stamps/views.sha256
	mkdir -p $(ECO_TILE)/views
	env $(ECO_TILE_ENV) VIEW_STAGE=6_eco VIEW_LEF=$@ $(call layout_command,flow/common/abstract.tcl,$(ECO_TILE)/views/rse_tile_lef.log) > /dev/null

$(ECO_TILE)/views/rse_tile_%.lib: $(ECO_TILE)/stamps/views.sha256
	mkdir -p $(ECO_TILE)/views
	env $(ECO_TILE_ENV) CORNERS=$* VIEW_STAGE=6_eco VIEW_LIB=$@ $(call layout_command,flow/common/timing_view.tcl,$(ECO_TILE)/views/rse_tile_$*.log) > /dev/null

$(ECO_TILE)/stamps/gds.sha256: $(ECO_TILE)/6_eco.odb FORCE
	$(call content_stamp,$@,$(ECO_TILE)/6_eco.def flow/common/gds.py,$(PLATFORM_DIR))

$(ECO_TILE)/6_eco.gds: $(ECO_TILE)/stamps/gds.sha256
	$(KLAYOUT) -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PLATFORM_LEFS)" -rd cells="$(PLATFORM_GDS)" \
	  -rd abstracts="" -rd design=$(ECO_TILE)/6_eco.def -rd output=$@ > $(ECO_TILE)/6_eco_gds.log 2>&1 || { tail -5 $(ECO_TILE)/6_eco_gds.log; exit 1; }
	tail -1 $(ECO_TILE)/6_eco_gds.log

$(ECO_TILE)/reports/timing_6_eco_%.txt: $(ECO_TILE)/stamps/views.sha256
	env $(ECO_TILE_ENV) CORNERS=$* TIMING_STAGE=6_eco $(call layout_command,flow/common/timing.tcl,$(ECO_TILE)/timing_6_eco_$*.log) > /dev/null
	head -5 $@

rse_tile-eco: $(ECO_TILE)/6_eco.gds $(ECO_TILE)/views/rse_tile.lef $(foreach corner,SS TT FF,$(ECO_TILE)/views/rse_tile_$(corner).lib) \
  $(ECO_TILE)/reports/timing_6_eco_SS.txt $(ECO_TILE)/reports/timing_6_eco_FF.txt
	$(call view_corners,rse_tile,$(ECO_TILE)/views)
rse_tile-eco-synthesis: $(ECO_TILE)/synth/netlist.v
rse_tile-eco-cones: $(ECO_CONES)/edits.tcl
.PHONY: rse_tile-eco rse_tile-eco-synthesis rse_tile-eco-cones

# THE TOP'S ECO
# The top is neither synthesized nor laid out again. Its ECO stage copies the
# hash-checked 1.1 top's database, DEF, netlist and parasitics as stage
# 6_eco, once the ECO tile's abstract is found byte for byte that of the 1.1
# tile, and stops unless the copy is still 1.1's top (make
# bowhead_rse-eco-frozen, below); times the copy with the ECO tile's Liberty
# view at each corner; streams the top's GDS with the ECO tile's GDS; and
# writes the top's views from the ECO tile's views, each Liberty corner in a
# session of its own. ECO_TOP_SOURCE names the folder copied: the rebuilt
# 1.1 top, or in the fault cases of make check-faults a damaged copy of it.
ECO_TOP = $(ECO_DIR)/bowhead_rse
ECO_TILE_VIEWS = $(ECO_TILE)/views
ECO_TOP_ENV = LEVEL=bowhead_rse BUILD_DIR=$(ECO_TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_COMMON=flow/common \
  SDC_FUNC=$(bowhead_rse_SDC_FUNC) SDC_VIEWS=$(bowhead_rse_SDC_VIEWS) \
  MACRO_LEFS="$(bowhead_rse_FAKERAM_LEF) $(ECO_TILE_VIEWS)/rse_tile.lef" \
  MACRO_LIBS="$(bowhead_rse_FAKERAM_LIB) $(ECO_TILE_VIEWS)/rse_tile_SS.lib" \
  MACRO_LIBS_SS="$(bowhead_rse_FAKERAM_LIB) $(ECO_TILE_VIEWS)/rse_tile_SS.lib" \
  MACRO_LIBS_TT="$(bowhead_rse_FAKERAM_LIB) $(ECO_TILE_VIEWS)/rse_tile_TT.lib" \
  MACRO_LIBS_FF="$(bowhead_rse_FAKERAM_LIB) $(ECO_TILE_VIEWS)/rse_tile_FF.lib" $(layout_hooks)
ECO_TOP_COPIED = def odb v spef
ECO_TOP_SOURCE ?= $(BUILD)/bowhead_rse

# The top unchanged: the ECO stage's copy in folder $(1) is release 1.1's
# top when its DEF hashes to the sum that 1.1 recorded and its database,
# netlist and parasitics are the rebuilt 1.1 top's byte for byte. Any
# difference fails.
define eco_top_frozen_recipe
	python3 scripts/check_base.py bowhead_rse $(1)/6_eco.def doc/release_notes.rst 1.1
	@for kind in $(filter-out def,$(ECO_TOP_COPIED)); do \
	  if cmp -s $(1)/6_eco.$$kind $(BUILD)/bowhead_rse/5_final.$$kind; then \
	    echo "frozen bowhead_rse: $(1)/6_eco.$$kind is the 1.1 top's 5_final.$$kind byte for byte PASS"; \
	  else echo "frozen bowhead_rse: FAIL, $(1)/6_eco.$$kind differs from the 1.1 top's 5_final.$$kind or is missing"; exit 1; fi; \
	done
endef

$(ECO_TOP)/stamps/copy.sha256: $(BUILD)/bowhead_rse/stamps/base_1_1.sha256 $(ECO_TILE_VIEWS)/rse_tile.lef FORCE
	$(call content_stamp,$@,$(BUILD)/bowhead_rse/stamps/base_1_1.sha256 $(foreach kind,$(ECO_TOP_COPIED),$(ECO_TOP_SOURCE)/5_final.$(kind)) \
	  $(ECO_TILE_VIEWS)/rse_tile.lef $(BUILD)/rse_tile/rse_tile.lef,)

# The copy is checked before the stage ends; a copy that is not 1.1's top is
# deleted and the build stops.
$(ECO_TOP)/6_eco.odb: $(ECO_TOP)/stamps/copy.sha256
	cmp $(ECO_TILE_VIEWS)/rse_tile.lef $(BUILD)/rse_tile/rse_tile.lef || { echo "eco top: FAIL, the ECO tile's abstract differs from release 1.1's"; exit 1; }
	echo "eco top: the ECO tile's abstract is release 1.1's byte for byte"
	mkdir -p $(ECO_TOP)/reports
	rm -f $(foreach kind,$(ECO_TOP_COPIED),$(ECO_TOP)/6_eco.$(kind)) $@.copy
	$(foreach kind,$(filter-out odb,$(ECO_TOP_COPIED)),cp $(ECO_TOP_SOURCE)/5_final.$(kind) $(ECO_TOP)/6_eco.$(kind) &&) true
	cp $(ECO_TOP_SOURCE)/5_final.odb $@.copy && mv $@.copy $@
	$(MAKE) --no-print-directory bowhead_rse-eco-frozen-copy || { rm -f $(foreach kind,$(ECO_TOP_COPIED),$(ECO_TOP)/6_eco.$(kind)); \
	  echo "eco top: FAIL, the copy is not release 1.1's top; stage 6_eco deleted"; exit 1; }
	printf '%s\n' "# The spare gates that release 1.2 connects at the top, written by eco.mk: none, since the top's" \
	  "# ECO stage changes nothing of its own." > $(ECO_TOP)/spares_used.txt

$(ECO_TOP)/stamps/timing.sha256: $(ECO_TOP)/6_eco.odb $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rse_tile_$(corner).lib) FORCE
	$(call content_stamp,$@,$(ECO_TOP)/6_eco.def $(ECO_TOP)/6_eco.spef $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rse_tile_$(corner).lib) \
	  flow/common/timing.tcl flow/common/timing_view.tcl flow/bowhead_rse/abstract.tcl flow/common/setup.tcl $(bowhead_rse_SDC_FILES),$(PLATFORM_DIR))

$(ECO_TOP)/reports/timing_6_eco_%.txt: $(ECO_TOP)/stamps/timing.sha256
	env $(ECO_TOP_ENV) CORNERS=$* TIMING_STAGE=6_eco $(call layout_command,flow/common/timing.tcl,$(ECO_TOP)/timing_6_eco_$*.log) > /dev/null
	head -5 $@

$(ECO_TOP)/views/bowhead_rse.lef: $(ECO_TOP)/stamps/timing.sha256
	mkdir -p $(ECO_TOP)/views
	env $(ECO_TOP_ENV) VIEW_STAGE=6_eco VIEW_LEF=$@ $(call layout_command,$(bowhead_rse_ABSTRACT),$(ECO_TOP)/views/bowhead_rse_lef.log) > /dev/null

$(ECO_TOP)/views/bowhead_rse_%.lib: $(ECO_TOP)/stamps/timing.sha256
	mkdir -p $(ECO_TOP)/views
	env $(ECO_TOP_ENV) CORNERS=$* VIEW_STAGE=6_eco VIEW_LIB=$@ $(call layout_command,flow/common/timing_view.tcl,$(ECO_TOP)/views/bowhead_rse_$*.log) > /dev/null

$(ECO_TOP)/stamps/gds.sha256: $(ECO_TOP)/6_eco.odb $(ECO_TILE)/6_eco.gds FORCE
	$(call content_stamp,$@,$(ECO_TOP)/6_eco.def $(ECO_TILE)/6_eco.gds $(ECO_TILE_VIEWS)/rse_tile.lef flow/common/gds.py,$(PLATFORM_DIR))

$(ECO_TOP)/6_eco.gds: $(ECO_TOP)/stamps/gds.sha256
	$(KLAYOUT) -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_LEFS) $(bowhead_rse_FAKERAM_LEF) $(ECO_TILE_VIEWS)/rse_tile.lef" -rd cells="$(PLATFORM_GDS) $(ECO_TILE)/6_eco.gds" \
	  -rd abstracts="$(bowhead_rse_GDS_ABSTRACTS)" -rd design=$(ECO_TOP)/6_eco.def -rd output=$@ > $(ECO_TOP)/6_eco_gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/6_eco_gds.log; exit 1; }
	tail -1 $(ECO_TOP)/6_eco_gds.log

bowhead_rse-eco-layout: $(ECO_TOP)/6_eco.gds $(ECO_TOP)/reports/timing_6_eco_SS.txt $(ECO_TOP)/reports/timing_6_eco_FF.txt
bowhead_rse-eco-views: $(ECO_TOP)/views/bowhead_rse.lef $(foreach corner,SS TT FF,$(ECO_TOP)/views/bowhead_rse_$(corner).lib)
	$(call view_corners,bowhead_rse,$(ECO_TOP)/views)
rse_tile-eco-layout: rse_tile-eco
.PHONY: bowhead_rse-eco-layout bowhead_rse-eco-views rse_tile-eco-layout

# The top's patched RTL, synthesized as for release 1.1 with the ECO tile's
# timing view: the equivalence reference of the top's ECO sign-off, which
# compares the unchanged 1.1 top netlist with it.
ECO_TOP_SOURCES = $(addprefix $(ECO_SRC)/,$(bowhead_rse_SOURCES))

$(ECO_TOP)/stamps/synthesis.sha256: $(ECO_SRC)/patched $(ECO_TILE_VIEWS)/rse_tile_SS.lib FORCE
	$(call content_stamp,$@,$(ECO_TOP_SOURCES) $(bowhead_rse_SDC_FILES) $(bowhead_rse_FAKERAM_LIB) $(ECO_TILE_VIEWS)/rse_tile_SS.lib tools/synth.tcl,$(PLATFORM_DIR))

$(ECO_TOP)/synth/netlist.v: $(ECO_TOP)/stamps/synthesis.sha256
	rm -rf $(ECO_TOP)/synth && mkdir -p $(ECO_TOP)/synth
	env SYNTH_TOP=bowhead_rse SYNTH_SOURCES="$(ECO_TOP_SOURCES)" SYNTH_SDC=$(bowhead_rse_SDC_FUNC) SYNTH_OUT=$(ECO_TOP)/synth \
	  SYNTH_BLACKBOXES="$(bowhead_rse_BLACKBOXES)" SYNTH_MACRO_LIBS="$(bowhead_rse_FAKERAM_LIB) $(ECO_TILE_VIEWS)/rse_tile_SS.lib" \
	  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(synthesis_command) > $(ECO_TOP)/synth/synthesis.log 2>&1 || { tail -20 $(ECO_TOP)/synth/synthesis.log; exit 1; }

bowhead_rse-eco-synthesis: $(ECO_TOP)/synth/netlist.v
bowhead_rse-eco-layout: $(ECO_TOP)/synth/netlist.v
rse_tile-eco-layout: $(ECO_TILE)/synth/netlist.v
.PHONY: bowhead_rse-eco-synthesis

# PATCHED MODEL AND TILE BENCH
# The model's own test on the patched model, and the tile bench's directed
# saturation run on the patched RTL, model and bench. Both fail on a failed
# check, through the simulator's exit code.
ECO_MODEL_SOURCES = $(ECO_SRC)/rtl/rse_pkg.sv $(ECO_SRC)/model/rse_model_pkg.sv
ECO_TILE_SIM_SOURCES = $(ECO_TILE_SOURCES) sim/icg_model.sv
ECO_TILE_TEST = saturate
ECO_TILE_SEED = 13

eco-model-check: $(ECO_SRC)/patched
	$(call simulation_command,rse_model_check_tb,$(ECO_MODEL_SOURCES) $(ECO_SRC)/tb/rse_model_check_tb.sv,$(SEED))

eco-tile-bench: $(ECO_SRC)/patched
	$(call simulation_command,rse_tile_tb,$(ECO_TILE_SIM_SOURCES) $(ECO_SRC)/model/rse_model_pkg.sv $(ECO_SRC)/tb/rse_tile_tb.sv,$(SEED)) \
	  +test=$(ECO_TILE_TEST) +seed=$(ECO_TILE_SEED)

.PHONY: eco-model-check eco-tile-bench

# OWN CHECKS ON THE ECO LAYOUTS
# The project's checks of make signoff, on the ECO layouts of release 1.2
# and the patched RTL and bench: layout targets and cell shares, spare
# cells, scan shift through every chain, flat timing with the ECO tile,
# the four-state reset check, the clock stop check, the power ratios and the
# decap figures.
ECO_BENCH = $(addprefix $(ECO_SRC)/,$(POWER_BENCH))

rse_tile-eco-final-targets: rse_tile-eco-layout
	env LEVEL=rse_tile DEF=$(ECO_TILE)/6_eco.def STAGE=final $(OPENROAD) -exit -no_splash -threads 2 scripts/check_layout_targets.tcl
	env LEVEL=rse_tile DEF=$(ECO_TILE)/6_eco.def $(OPENROAD) -exit -no_splash -threads 2 scripts/cell_shares.tcl

bowhead_rse-eco-final-targets: bowhead_rse-eco-layout
	env LEVEL=bowhead_rse DEF=$(ECO_TOP)/6_eco.def STAGE=final TILE_DEF=$(ECO_TILE)/6_eco.def TILE_LEF=$(ECO_TILE_VIEWS)/rse_tile.lef \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/check_layout_targets.tcl
	env LEVEL=bowhead_rse DEF=$(ECO_TOP)/6_eco.def TILE_DEF=$(ECO_TILE)/6_eco.def TILE_LEF=$(ECO_TILE_VIEWS)/rse_tile.lef \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/cell_shares.tcl

# THE TOP UNCHANGED
# The step of the top's ECO stage that stops the build unless its copy is
# release 1.1's top (eco_top_frozen_recipe, above). make
# bowhead_rse-eco-frozen builds the stage and runs the step again on it;
# bowhead_rse-eco-frozen-copy runs it on the stage's folder as it stands,
# as the stage itself does.
bowhead_rse-eco-frozen: bowhead_rse-eco-layout
	$(call eco_top_frozen_recipe,$(ECO_TOP))

bowhead_rse-eco-frozen-copy:
	$(call eco_top_frozen_recipe,$(ECO_TOP))

# The spare cells against the placed 1.1 layout: the gates that the ECO
# lists as used are connected, every other one is still free.
rse_tile-eco-spares: rse_tile-eco-layout
	env LEVEL=rse_tile DEF=$(ECO_TILE)/6_eco.def PLACED_DEF=$(BUILD)/rse_tile/2_place.def BUILD=$(BUILD) \
	  USED_SPARES=$(ECO_TILE)/spares_used.txt $(OPENROAD) -exit -no_splash -threads 2 scripts/check_spares.tcl

bowhead_rse-eco-spares: bowhead_rse-eco-layout
	env LEVEL=bowhead_rse DEF=$(ECO_TOP)/6_eco.def PLACED_DEF=$(BUILD)/bowhead_rse/2_place.def BUILD=$(BUILD) \
	  TILE_LEF=$(ECO_TILE_VIEWS)/rse_tile.lef USED_SPARES=$(ECO_TOP)/spares_used.txt \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/check_spares.tcl

rse_tile-eco-scan-sim: rse_tile-eco-layout
	tclsh scripts/scan_shift_sim.tcl -work $(ECO_DIR)/scan/rse_tile -simulator "$(scan_simulation_command)" rse_tile $(ECO_TILE)/6_eco.v

bowhead_rse-eco-scan-sim: bowhead_rse-eco-layout rse_tile-eco-layout
	tclsh scripts/scan_shift_sim.tcl -work $(ECO_DIR)/scan/bowhead_rse -simulator "$(scan_simulation_command)" bowhead_rse \
	  $(ECO_TOP)/6_eco.v $(ECO_TILE)/6_eco.v

eco-flat-timing: bowhead_rse-eco-layout rse_tile-eco-layout
	$(MAKE) --no-print-directory flat-timing FLAT_TIMING_DIR=$(ECO_DIR)/flat_timing FLAT_TOP=$(ECO_TOP) FLAT_TOP_STAGE=6_eco \
	  FLAT_TILE=$(ECO_TILE) FLAT_TILE_STAGE=6_eco

eco-reset-x-check: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory reset-x-check RESET_X_DIR=$(ECO_DIR)/reset_x_check RTL_SOURCES="$(ECO_TOP_SOURCES)"

eco-clock-stop-check: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory clock-stop-check CLOCK_STOP_DIR=$(ECO_DIR)/clock_stop_check RTL_SOURCES="$(ECO_TOP_SOURCES)" \
	  CLOCK_STOP_BENCH="$(addprefix $(ECO_SRC)/,$(filter-out tb/rse_clock_stop_check.sv,$(CLOCK_STOP_BENCH))) tb/rse_clock_stop_check.sv"

eco-power-ratios: bowhead_rse-eco-layout rse_tile-eco-layout
	$(MAKE) --no-print-directory power-ratios POWER_DIR=$(ECO_DIR)/power_ratios POWER_TOP_NETLIST=$(ECO_TOP)/6_eco.v \
	  POWER_TILE_NETLIST=$(ECO_TILE)/6_eco.v RTL_SOURCES="$(ECO_TOP_SOURCES)" POWER_BENCH="$(ECO_BENCH)"

eco-decap-added: bowhead_rse-eco-layout rse_tile-eco-layout
	python3 scripts/decap_added.py runs/decap_cells.csv rse_tile=$(ECO_TILE)/6_eco.def bowhead_rse=$(ECO_TOP)/6_eco.def

# The worst paths of both ECO layouts and the tile's tap paths, on the ECO
# sign-off runs' parasitics and figures.
eco-worst-paths: bowhead_rse-eco-layout rse_tile-eco-layout
	$(MAKE) --no-print-directory worst-paths WORST_PATHS_DIR=$(ECO_DIR)/worst_paths \
	  PATHS_ODB_rse_tile=$(ECO_TILE)/6_eco.odb PATHS_ODB_bowhead_rse=$(ECO_TOP)/6_eco.odb \
	  PATHS_CONFIG_rse_tile=signoff/rse_tile-eco.toml PATHS_CONFIG_bowhead_rse=signoff/bowhead_rse-eco.toml \
	  PATHS_SIGNOFF_DIR_rse_tile=$(BUILD)/signoff/rse_tile-eco PATHS_SIGNOFF_DIR_bowhead_rse=$(BUILD)/signoff/bowhead_rse-eco \
	  $(foreach corner,SS FF,PATHS_MACRO_LIBS_bowhead_rse_$(corner)="$(bowhead_rse_FAKERAM_LIB) $(ECO_TILE_VIEWS)/rse_tile_$(corner).lib")

.PHONY: bowhead_rse-eco-frozen bowhead_rse-eco-frozen-copy rse_tile-eco-final-targets bowhead_rse-eco-final-targets rse_tile-eco-spares bowhead_rse-eco-spares rse_tile-eco-scan-sim bowhead_rse-eco-scan-sim eco-flat-timing \
  eco-reset-x-check eco-clock-stop-check eco-power-ratios eco-decap-added eco-worst-paths

# FAULT CASES OF THE ECO'S OWN CHECKS
# Each damages a copy of an input of the tile's ECO and must make its check
# fail where the undamaged input passes: a held net's wire moved (splice),
# a net's M4 wire taken away (the cut step's trace must route it whole) and
# a register input changed in the patched RTL (the cone step must refuse).
# The cut step's trace must also find every net of the 1.1 tile joined.
ECO_FAULTS_DIR = $(ECO_DIR)/faults

define eco_fault_expect
	if [ $(2) ] && grep -q '$(3)' $(ECO_FAULTS_DIR)/$(1).out; then echo "eco fault $(1): fails as it must"; \
	else echo "eco fault $(1): did not fail with '$(3)' FAIL"; cat $(ECO_FAULTS_DIR)/$(1).out; exit 1; fi
endef

eco-faults: $(ECO_TILE)/6_eco.def
	rm -rf $(ECO_FAULTS_DIR) && mkdir -p $(ECO_FAULTS_DIR)/src
	python3 tests/cases/eco/damage.py held $(ECO_TILE)/6_eco_cut.def $(ECO_TILE)/changed_nets.txt $(ECO_FAULTS_DIR)/held.def
	python3 scripts/eco_splice.py $(ECO_FAULTS_DIR)/held.def $(ECO_TILE)/6_eco_route.def $(ECO_TILE)/changed_nets.txt \
	  $(BUILD)/rse_tile/5_final.def $(ECO_FAULTS_DIR)/held_out.def > $(ECO_FAULTS_DIR)/held.out 2>&1; status=$$?; \
	  $(call eco_fault_expect,held,$$status -ne 0,which the change leaves alone differs from the base)
	python3 scripts/eco_cut.py trace $(BUILD)/rse_tile/5_final.def $(filter-out %_tech_1x_201209.lef,$(PLATFORM_LEFS))
	python3 tests/cases/eco/damage.py split $(ECO_TILE)/6_eco_edit.def _00017_ $(ECO_FAULTS_DIR)/split.def
	python3 scripts/eco_cut.py $(ECO_TILE)/6_eco_edit.def $(ECO_TILE)/lost_pins.txt $(ECO_TILE)/branches.txt $(ECO_FAULTS_DIR)/good.def \
	  $(ECO_FAULTS_DIR)/good_whole.txt $(filter-out %_tech_1x_201209.lef,$(PLATFORM_LEFS)) > /dev/null
	! grep -qx '_00017_' $(ECO_FAULTS_DIR)/good_whole.txt
	python3 scripts/eco_cut.py $(ECO_FAULTS_DIR)/split.def $(ECO_TILE)/lost_pins.txt $(ECO_TILE)/branches.txt $(ECO_FAULTS_DIR)/split_out.def \
	  $(ECO_FAULTS_DIR)/split_whole.txt $(filter-out %_tech_1x_201209.lef,$(PLATFORM_LEFS)) > $(ECO_FAULTS_DIR)/split.out 2>&1; status=$$?; \
	  $(call eco_fault_expect,split,$$status -eq 0,_00017_ is routed whole: the cut would leave its pins apart)
	cp $(ECO_TILE_SOURCES) $(ECO_FAULTS_DIR)/src/
	sed -i -f tests/cases/eco/register_change.sed $(ECO_FAULTS_DIR)/src/rse_tile.sv
	! cmp -s $(ECO_FAULTS_DIR)/src/rse_tile.sv $(ECO_SRC)/rtl/rse_tile.sv
	$(call elaboration_command,rse_tile,$(ECO_ICG_LIB),$(ECO_FAULTS_DIR)/register.json,$(ECO_FAULTS_DIR)/register.v,$(addprefix $(ECO_FAULTS_DIR)/src/,$(notdir $(ECO_TILE_SOURCES)))) \
	  > $(ECO_FAULTS_DIR)/register_elaboration.log 2>&1
	python3 scripts/eco_cones.py cones $(ECO_CONES)/base.json $(ECO_FAULTS_DIR)/register.json $(BUILD)/rse_tile/5_final.v \
	  $(ECO_TILE)/synth/netlist.v $(ECO_FAULTS_DIR)/cones $(LIBERTY_SS) > $(ECO_FAULTS_DIR)/register.out 2>&1; status=$$?; \
	  $(call eco_fault_expect,register,$$status -ne 0,register inputs change)
.PHONY: eco-faults

# PICTURE OF THE CHANGE
# The tile with the spare gates that the change uses and the wires that it
# adds and takes away (scripts/eco_picture.py), written to runs/images/ and
# committed.
eco-picture: $(ECO_TILE)/6_eco.def
	mkdir -p runs/images
	python3 scripts/eco_picture.py $(BUILD)/rse_tile/5_final.def $(ECO_TILE)/6_eco.def $(ECO_TILE)/changed_nets.txt \
	  $(ECO_TILE)/spares_used.txt runs/images/eco_tile_1.2.png 0.05
.PHONY: eco-picture

# EQUIVALENCE OF THE ECO TILE
# The ECO tile's final netlist against the patched RTL, with the scan
# outputs taken off and scan_en held at 0, as for the base's final netlist.
rse_tile-eco-equivalence: $(ECO_TILE)/6_eco.odb
	$(call equivalence_recipe,rse_tile,$(ECO_TILE_SOURCES),$(ECO_TILE)/6_eco.v,$(ECO_TILE)/synth/stages,$(ECO_TILE)/equivalence,$(LIBERTY_SS),scan_out,scan_en)
.PHONY: rse_tile-eco-equivalence
