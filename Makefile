# SETTINGS
THREADS ?= 4
LEVEL ?= rse_tile
SEED ?= 1
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

empty :=
space := $(empty) $(empty)
comma := ,

# Slow-corner Liberty for the equivalence check, as synthesis reads it.
LIBERTY_SS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach vt,RVT LVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: all synthesis floorplan place picture equivalence equivalence-place sim model-check FORCE
all: place

include tools/tools.mk

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and settings and is rewritten
# only when that changes, so a stage reruns on new content, never on a new
# date. $(1) is the stamp, $(2) the input files, $(3) the settings.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

FLOW_COMMON_FILES = $(wildcard flow/common/*.tcl)

# LEVEL RULES
# A level's rules.mk sets LEVEL_SOURCES, LEVEL_SDC_FILES, LEVEL_SDC_FUNC and
# optionally LEVEL_BLACKBOXES, LEVEL_MACRO_LEFS and LEVEL_MACRO_LIBS (each
# prefixed by the level's name), then calls this template.
define level_rules
$(1)_DIR = $(BUILD)/$(1)
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  FLOW_COMMON=flow/common SDC_FUNC=$$($(1)_SDC_FUNC) MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" $(layout_hooks)

$(BUILD)/$(1)/stamps/synthesis.sha256: FORCE
	$$(call content_stamp,$$@,$$($(1)_SOURCES) $$($(1)_SDC_FILES) tools/synth.tcl,$$($(1)_BLACKBOXES) $$($(1)_MACRO_LIBS) $(PLATFORM_DIR))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/stamps/synthesis.sha256
	rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	env SYNTH_TOP=$(1) SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC_FUNC) SYNTH_OUT=$(BUILD)/$(1)/synth \
	  SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(synthesis_command) > $(BUILD)/$(1)/synth/synthesis.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/$(1)/synth/synthesis.log

$(BUILD)/$(1)/stamps/floorplan.sha256: $(BUILD)/$(1)/synth/netlist.v FORCE
	$$(call content_stamp,$$@,$$< flow/$(1)/floorplan.tcl $(FLOW_COMMON_FILES) $$($(1)_SDC_FILES),$(PLATFORM_DIR))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha256
	env $$($(1)_ENV) $$(call layout_command,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/1_floorplan.log) > /dev/null

$(BUILD)/$(1)/stamps/place.sha256: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call content_stamp,$$@,$$< flow/$(1)/place.tcl $(FLOW_COMMON_FILES) $$($(1)_SDC_FILES),$(PLATFORM_DIR))

$(BUILD)/$(1)/2_place.odb: $(BUILD)/$(1)/stamps/place.sha256
	env $$($(1)_ENV) $$(call layout_command,flow/$(1)/place.tcl,$(BUILD)/$(1)/2_place.log) > /dev/null
	cat $(BUILD)/$(1)/reports/place_area.txt $(BUILD)/$(1)/reports/scan_chains.txt
	head -2 $(BUILD)/$(1)/reports/place_timing.txt

$(BUILD)/$(1)/reports/2_place.png: $(BUILD)/$(1)/2_place.odb flow/common/picture.tcl
	env $$($(1)_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/2_place.def PICTURE=$$@ \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

$(1)-synthesis: $(BUILD)/$(1)/synth/netlist.v
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-place: $(BUILD)/$(1)/2_place.odb
$(1)-picture: $(BUILD)/$(1)/reports/2_place.png
$(1)-equivalence: $(BUILD)/$(1)/synth/netlist.v
	$$(call equivalence_recipe,$(1),$$($(1)_SOURCES),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence,$(LIBERTY_SS))
$(1)-equivalence-place: $(BUILD)/$(1)/2_place.odb
	$$(call equivalence_recipe,$(1),$$($(1)_SOURCES),$(BUILD)/$(1)/2_place.v,$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence_place,$(LIBERTY_SS),scan_out,scan_en)
.PHONY: $(1)-synthesis $(1)-floorplan $(1)-place $(1)-picture $(1)-equivalence $(1)-equivalence-place
endef

include $(wildcard flow/*/rules.mk)

# STAGES OF THE CHOSEN LEVEL
synthesis: $(LEVEL)-synthesis
floorplan: $(LEVEL)-floorplan
place: $(LEVEL)-place
picture: $(LEVEL)-picture
equivalence: $(LEVEL)-equivalence
equivalence-place: $(LEVEL)-equivalence-place

# SIMULATION
RTL_SOURCES = rtl/rse_pkg.sv $(filter-out rtl/rse_pkg.sv,$(wildcard rtl/*.sv))
MODEL_SOURCES = rtl/rse_pkg.sv model/rse_model_pkg.sv

sim:
	$(call simulation_command,bowhead_rse_tb,$(RTL_SOURCES) model/rse_model_pkg.sv $(wildcard sim/*.sv) tb/bowhead_rse_tb.sv,$(SEED))

model-check:
	$(call simulation_command,rse_model_check_tb,$(MODEL_SOURCES) tb/rse_model_check_tb.sv,$(SEED))
