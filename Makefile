# SETTINGS
THREADS ?= 4
LEVEL ?= rse_tile
SEED ?= 1
BUILD ?= build/1g35
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Platform views that the GDS merge reads.
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

empty :=
space := $(empty) $(empty)
comma := ,

# Slow-corner Liberty for the equivalence check, as synthesis reads it.
LIBERTY_SS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach vt,RVT LVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: all synthesis floorplan place picture equivalence equivalence-place equivalence-final sim model-check FORCE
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

# The scripts that write views, timing reports and pictures change no stage.
FLOW_COMMON_FILES = $(filter-out flow/common/abstract.tcl flow/common/timing_view.tcl flow/common/timing.tcl flow/common/picture.tcl \
  flow/common/parasitics.tcl,$(wildcard flow/common/*.tcl))

# LEVEL RULES
# A stamp's inputs are built before it is summed: a missing input would be
# left out of the sum, and the stage would run again once it exists.
# A level's rules.mk sets LEVEL_SOURCES, LEVEL_SDC_FILES, LEVEL_SDC_FUNC and
# optionally LEVEL_SDC_VIEWS, LEVEL_BLACKBOXES, LEVEL_MACRO_LEFS,
# LEVEL_MACRO_LIBS and LEVEL_MACRO_LIBS_SS, _TT and _FF (each prefixed by the
# level's name), then calls this template. The per-corner macro views replace
# LEVEL_MACRO_LIBS at that corner where they are set.
define level_rules
$(1)_DIR = $(BUILD)/$(1)
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  FLOW_COMMON=flow/common SDC_FUNC=$$($(1)_SDC_FUNC) SDC_VIEWS=$$($(1)_SDC_VIEWS) \
  MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
  MACRO_LIBS_SS="$$($(1)_MACRO_LIBS_SS)" MACRO_LIBS_TT="$$($(1)_MACRO_LIBS_TT)" MACRO_LIBS_FF="$$($(1)_MACRO_LIBS_FF)" \
  $(layout_hooks) $$($(1)_LAYOUT_ENV)

$(BUILD)/$(1)/stamps/synthesis.sha256: $$($(1)_MACRO_LIBS) $$($(1)_ACTIVITY_VCD) FORCE
	$$(call content_stamp,$$@,$$($(1)_SOURCES) $$($(1)_SDC_FILES) $$($(1)_MACRO_LIBS) $$($(1)_ACTIVITY_VCD) tools/synth.tcl,$$($(1)_BLACKBOXES) $$($(1)_MACRO_LIBS) $(PLATFORM_DIR) $$($(1)_SYNTH_ENV))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/stamps/synthesis.sha256
	rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	env $$($(1)_SYNTH_ENV) SYNTH_TOP=$(1) SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC_FUNC) SYNTH_OUT=$(BUILD)/$(1)/synth \
	  SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(synthesis_command) > $(BUILD)/$(1)/synth/synthesis.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/$(1)/synth/synthesis.log

$(BUILD)/$(1)/stamps/floorplan.sha256: $(BUILD)/$(1)/synth/netlist.v $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) FORCE
	$$(call content_stamp,$$@,$$< flow/$(1)/floorplan.tcl $$(wildcard flow/$(1)/setup.tcl) $(FLOW_COMMON_FILES) $$($(1)_SDC_FILES) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS),$(PLATFORM_DIR))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha256
	env $$($(1)_ENV) $$(call layout_command,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/1_floorplan.log) > /dev/null

$(BUILD)/$(1)/stamps/place.sha256: $(BUILD)/$(1)/1_floorplan.odb $$($(1)_STAGE_INPUTS) FORCE
	$$(call content_stamp,$$@,$$< flow/$(1)/place.tcl $$(wildcard flow/$(1)/setup.tcl) $(FLOW_COMMON_FILES) $$($(1)_SDC_FILES) $$($(1)_MACRO_LIBS) $$($(1)_STAGE_INPUTS),$(PLATFORM_DIR) $$($(1)_LAYOUT_ENV))

$(BUILD)/$(1)/2_place.odb: $(BUILD)/$(1)/stamps/place.sha256
	env $$($(1)_ENV) $$(call layout_command,flow/$(1)/place.tcl,$(BUILD)/$(1)/2_place.log) > /dev/null
	cat $(BUILD)/$(1)/reports/place_area.txt $(BUILD)/$(1)/reports/scan_chains.txt
	head -2 $(BUILD)/$(1)/reports/place_timing.txt

$(BUILD)/$(1)/reports/2_place.png: $(BUILD)/$(1)/2_place.odb flow/common/picture.tcl
	env $$($(1)_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/2_place.def PICTURE=$$@ \
	  $(OPENROAD) -gui -no_settings -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

$(1)-synthesis: $(BUILD)/$(1)/synth/netlist.v
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-place: $(BUILD)/$(1)/2_place.odb
$(1)-picture: $(BUILD)/$(1)/reports/2_place.png
$(1)-equivalence: $(BUILD)/$(1)/synth/netlist.v
	$$(call equivalence_recipe,$(1),$$($(1)_SOURCES),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence,$(LIBERTY_SS))
$(1)-equivalence-place: $(BUILD)/$(1)/2_place.odb
	$$(call equivalence_recipe,$(1),$$($(1)_SOURCES),$(BUILD)/$(1)/2_place.v,$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence_place,$(LIBERTY_SS),scan_out,scan_en)
$(1)-equivalence-final: $(BUILD)/$(1)/5_final.odb
	$$(call equivalence_recipe,$(1),$$($(1)_SOURCES),$(BUILD)/$(1)/5_final.v,$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence_final,$(LIBERTY_SS),scan_out,scan_en)
.PHONY: $(1)-synthesis $(1)-floorplan $(1)-place $(1)-picture $(1)-equivalence $(1)-equivalence-place $(1)-equivalence-final
endef

# LAYOUT STAGES
# A stage after placement: $(1) is the level, $(2) the stage that it reads,
# $(3) the stage that it writes, $(4) its script in flow/LEVEL/ and $(5) the
# Liberty corners of its session. A level's setup.tcl and limits.tcl, where
# it has them, are read by several of its stages.
define layout_stage
$(BUILD)/$(1)/stamps/$(3).sha256: $(BUILD)/$(1)/$(2).odb $$($(1)_STAGE_INPUTS) FORCE
	$$(call content_stamp,$$@,$$< flow/$(1)/$(4) $$(wildcard flow/$(1)/setup.tcl flow/$(1)/limits.tcl) $(FLOW_COMMON_FILES) $$($(1)_SDC_FILES) $$($(1)_MACRO_LIBS_SS) $$($(1)_MACRO_LIBS_FF) $$($(1)_STAGE_INPUTS),$(PLATFORM_DIR) $(5) $$($(1)_LAYOUT_ENV))

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/stamps/$(3).sha256
	env $$($(1)_ENV) CORNERS="$(5)" $$(call layout_command,flow/$(1)/$(4),$(BUILD)/$(1)/$(3).log) > /dev/null
endef

# HAND-OFF VIEWS
# The abstract LEF and one Liberty view per corner of a stage's database,
# each view in a session of its own, from LEVEL_SDC_VIEWS. $(1) is the level,
# $(2) the stage, $(3) the folder of the views and $(4) the make target. The
# abstract is written by LEVEL_ABSTRACT where a level sets it, else by
# flow/common/abstract.tcl.
define view_rules
$(BUILD)/$(1)/stamps/views_$(2).sha256: $(BUILD)/$(1)/$(2).odb FORCE
	$$(call content_stamp,$$@,$$< $$(or $$($(1)_ABSTRACT),flow/common/abstract.tcl) flow/common/timing_view.tcl flow/common/setup.tcl $$($(1)_SDC_FILES),$(PLATFORM_DIR) $(3))

$(3)/$(1).lef: $(BUILD)/$(1)/stamps/views_$(2).sha256
	mkdir -p $(3)
	env $$($(1)_ENV) VIEW_STAGE=$(2) VIEW_LEF=$$@ $$(call layout_command,$$(or $$($(1)_ABSTRACT),flow/common/abstract.tcl),$(3)/$(1)_lef.log) > /dev/null

$(3)/$(1)_%.lib: $(BUILD)/$(1)/stamps/views_$(2).sha256
	mkdir -p $(3)
	env $$($(1)_ENV) CORNERS=$$* VIEW_STAGE=$(2) VIEW_LIB=$$@ $$(call layout_command,flow/common/timing_view.tcl,$(3)/$(1)_$$*.log) > /dev/null

$(1)-$(4): $(3)/$(1).lef $(3)/$(1)_SS.lib $(3)/$(1)_TT.lib $(3)/$(1)_FF.lib
	$$(call view_corners,$(1),$(3))
.PHONY: $(1)-$(4)
endef

# Each corner's Liberty view must have its own corner's delays: every delay
# table slower from FF to TT to SS (scripts/view_corners.py). $(1) is the
# level and $(2) the folder of its views.
view_corners = python3 scripts/view_corners.py $(1) $(2)/$(1)_SS.lib $(2)/$(1)_TT.lib $(2)/$(1)_FF.lib

# TIMING
# Setup at SS and hold at FF of a routed stage, each corner in a session of
# its own on the stage's extracted parasitics and the functional SDC. $(1) is
# the level, $(2) the stage.
define timing_rules
$(BUILD)/$(1)/stamps/timing_$(2).sha256: $(BUILD)/$(1)/$(2).odb FORCE
	$$(call content_stamp,$$@,$$< $(BUILD)/$(1)/$(2).spef flow/common/timing.tcl flow/common/setup.tcl $$($(1)_SDC_FILES),$(PLATFORM_DIR))

$(BUILD)/$(1)/reports/timing_$(2)_%.txt: $(BUILD)/$(1)/stamps/timing_$(2).sha256
	env $$($(1)_ENV) CORNERS=$$* TIMING_STAGE=$(2) $$(call layout_command,flow/common/timing.tcl,$(BUILD)/$(1)/timing_$(2)_$$*.log) > /dev/null
	head -5 $$@

$(1)-timing: $(BUILD)/$(1)/reports/timing_$(2)_SS.txt $(BUILD)/$(1)/reports/timing_$(2)_FF.txt
.PHONY: $(1)-timing
endef

# GDS
# The stage's DEF streamed by KLayout with the layouts of the platform's
# cells and of LEVEL_MACRO_GDS, and a picture of it. $(1) is the level, $(2)
# the stage.
define gds_rules
$(BUILD)/$(1)/stamps/gds_$(2).sha256: $(BUILD)/$(1)/$(2).odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/$(2).def flow/common/gds.py $$($(1)_MACRO_LEFS) $$($(1)_MACRO_GDS),$(PLATFORM_DIR))

$(BUILD)/$(1)/$(2).gds: $(BUILD)/$(1)/stamps/gds_$(2).sha256
	$(KLAYOUT) -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_LEFS) $$($(1)_MACRO_LEFS)" -rd cells="$(PLATFORM_GDS) $$($(1)_MACRO_GDS)" \
	  -rd abstracts="$$($(1)_GDS_ABSTRACTS)" -rd design=$(BUILD)/$(1)/$(2).def -rd output=$$@ > $(BUILD)/$(1)/$(2)_gds.log 2>&1 || { tail -5 $(BUILD)/$(1)/$(2)_gds.log; exit 1; }
	tail -1 $(BUILD)/$(1)/$(2)_gds.log

$(BUILD)/$(1)/reports/$(2).png: $(BUILD)/$(1)/$(2).odb flow/common/picture.tcl
	env $$($(1)_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/$(2).def PICTURE=$$@ \
	  $(OPENROAD) -gui -no_settings -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1

$(1)-gds: $(BUILD)/$(1)/$(2).gds
$(1)-picture-final: $(BUILD)/$(1)/reports/$(2).png
.PHONY: $(1)-gds $(1)-picture-final
endef

include $(wildcard flow/*/rules.mk)

# STAGES OF THE CHOSEN LEVEL
synthesis: $(LEVEL)-synthesis
floorplan: $(LEVEL)-floorplan
place: $(LEVEL)-place
picture: $(LEVEL)-picture
equivalence: $(LEVEL)-equivalence
equivalence-place: $(LEVEL)-equivalence-place
equivalence-final: $(LEVEL)-equivalence-final

# SIMULATION
RTL_SOURCES = rtl/rse_pkg.sv $(filter-out rtl/rse_pkg.sv,$(wildcard rtl/*.sv))
MODEL_SOURCES = rtl/rse_pkg.sv model/rse_model_pkg.sv

BENCH_SOURCES = model/rse_model_pkg.sv tb/rse_bench_if.sv tb/rse_bench_pkg.sv tb/bowhead_rse_tb.sv
TEST ?= workload

# One run of the top testbench, e.g. make sim TEST=partial SEED=3.
sim:
	$(call simulation_command,bowhead_rse_tb,$(RTL_SOURCES) $(wildcard sim/*.sv) $(BENCH_SOURCES),$(SEED)) +test=$(TEST) +seed=$(SEED)

model-check:
	$(call simulation_command,rse_model_check_tb,$(MODEL_SOURCES) tb/rse_model_check_tb.sv,$(SEED))
include checks.mk
include signoff.mk
include release.mk
include boundary.mk
include boundary_paths.mk
include buffers.mk
include power.mk
