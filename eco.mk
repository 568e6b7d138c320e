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
#    database (stage 6_eco_edit).
# 4. flow/rse_tile/eco_route.tcl routes the changed nets alone, with every
#    other net held, on M2 to M3 first and one layer more each time the
#    router leaves a violation (ECO_ROUTE_LAYERS).
# 5. scripts/eco_splice.py puts the changed nets' wiring into the edit's DEF
#    and fails if any other net, cell or section differs from the base.
# 6. flow/rse_tile/eco_final.tcl writes the database, netlist and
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
	  ECO_REPORT=$(ECO_TILE)/spares_used.txt ECO_CHANGED=$(ECO_TILE)/changed_nets.txt \
	  $(call layout_command,flow/rse_tile/eco.tcl,$(ECO_TILE)/6_eco_edit.log) > /dev/null
	grep '^eco:' $(ECO_TILE)/6_eco_edit.log

$(ECO_TILE)/stamps/route.sha256: $(ECO_TILE)/6_eco_edit.odb FORCE
	$(call content_stamp,$@,$(ECO_TILE)/6_eco_edit.def $(ECO_TILE)/changed_nets.txt flow/rse_tile/eco_route.tcl flow/common/setup.tcl,$(PLATFORM_DIR) $(ECO_ROUTE_LAYERS))

$(ECO_TILE)/6_eco_route.def: $(ECO_TILE)/stamps/route.sha256
	rm -f $@ $(ECO_TILE)/6_eco_route_M*.def
	for layer in $(ECO_ROUTE_LAYERS); do \
	  if env $(ECO_TILE_ENV) ECO_CHANGED=$(ECO_TILE)/changed_nets.txt ECO_TOP_LAYER=$$layer ECO_ROUTED=$(ECO_TILE)/6_eco_route_$$layer.def \
	    $(call layout_command,flow/rse_tile/eco_route.tcl,$(ECO_TILE)/6_eco_route_$$layer.log) > /dev/null; then \
	    grep '^eco route:' $(ECO_TILE)/6_eco_route_$$layer.log; cp $(ECO_TILE)/6_eco_route_$$layer.def $@; exit 0; \
	  fi; \
	  grep '^eco route:' $(ECO_TILE)/6_eco_route_$$layer.log; \
	done; echo "eco route: FAIL, no layer range in $(ECO_ROUTE_LAYERS) routed cleanly"; exit 1

$(ECO_TILE)/6_eco.def: $(ECO_TILE)/6_eco_route.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(ECO_TILE)/6_eco_edit.def $< $(ECO_TILE)/changed_nets.txt $(BUILD)/rse_tile/5_final.def $@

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
rse_tile-eco-synthesis: $(ECO_TILE)/synth/netlist.v
rse_tile-eco-cones: $(ECO_CONES)/edits.tcl
.PHONY: rse_tile-eco rse_tile-eco-synthesis rse_tile-eco-cones
