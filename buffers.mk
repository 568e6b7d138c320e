# BUFFERS BY CAUSE
# Every buffer and inverter of a level's final layout that synthesis did not
# make, counted by cause with its area and power (scripts/buffer_causes.tcl):
# clock tree, scan enable tree, spares, port buffers, hold (by the pins at
# which each hold path ends), ECO, fan-out, long wire and other. The power is
# that of the full-load activity of the power ratios, the tile's from one
# tile instance of the flat run. The targets read finished layouts and
# build none: BUFFERS_LAYOUTS names the folder of the levels' layouts and
# BUFFERS_ACTIVITY the activity file, and BUFFERS_DIR takes the reports.
BUFFERS_LAYOUTS ?= $(BUILD)
BUFFERS_DIR ?= $(BUILD)/buffers
BUFFERS_ACTIVITY ?= $(BUFFERS_LAYOUTS)/power_ratios/1g35/workload.saif
BUFFERS_GRADE_SDC ?= func
BUFFERS_TILE_SCOPE ?= u_tile_0

# The earlier stages whose DEFs tell in which stage each buffer was added.
buffers_stages_bowhead_rse = 2_place 3_cts 4_route 4_eco
buffers_stages_rse_tile = 2_place 3_cts 4_route

# Each input can be replaced on the command line, as the bad-input cases do.
BUFFERS_ODB ?=
BUFFERS_SPEF ?=
BUFFERS_SUMMARY ?=

# The inputs of level $(1).
buffers_scope_bowhead_rse =
buffers_scope_rse_tile = $(BUFFERS_TILE_SCOPE)
buffers_macro_lefs_bowhead_rse = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BUFFERS_LAYOUTS)/rse_tile/rse_tile.lef
buffers_macro_libs_bowhead_rse = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(BUFFERS_LAYOUTS)/rse_tile/rse_tile_$(1).lib
buffers_inputs = BUFFERS_LEVEL=$(1) \
  BUFFERS_ODB=$(or $(BUFFERS_ODB),$(BUFFERS_LAYOUTS)/$(1)/5_final.odb) \
  BUFFERS_SPEF=$(or $(BUFFERS_SPEF),$(BUFFERS_LAYOUTS)/$(1)/5_final.spef) \
  BUFFERS_SUMMARY=$(or $(BUFFERS_SUMMARY),$(BUFFERS_LAYOUTS)/$(1)/reports/5_final_summary.txt) \
  BUFFERS_NETLIST=$(BUFFERS_LAYOUTS)/$(1)/synth/netlist.v BUFFERS_SDC=constraints/$(1)/$(BUFFERS_GRADE_SDC).sdc \
  BUFFERS_MACRO_LEFS="$(buffers_macro_lefs_$(1))" \
  BUFFERS_MACRO_LIBS_SS="$(call buffers_macro_libs_$(1),SS)" BUFFERS_MACRO_LIBS_FF="$(call buffers_macro_libs_$(1),FF)" \
  BUFFERS_ACTIVITY=$(BUFFERS_ACTIVITY) BUFFERS_SCOPE=$(buffers_scope_$(1)) \
  BUFFERS_STAGE_DEFS="$(foreach stage,$(buffers_stages_$(1)),$(BUFFERS_LAYOUTS)/$(1)/$(stage).def)"

# One level: $(1) is the level, $(2) the folder of its reports.
define buffers_run
	mkdir -p $(2)
	env PLATFORM_DIR=$(PLATFORM_DIR) $(call buffers_inputs,$(1)) BUFFERS_REPORT=$(2)/$(1).txt \
	  $(call layout_command,scripts/buffer_causes.tcl,$(2)/$(1).log) > $(2)/$(1).out 2>&1; status=$$?; \
	  grep '^buffer causes' $(2)/$(1).out || tail -3 $(2)/$(1).out; exit $$status
endef

bowhead_rse-buffers rse_tile-buffers buffer-causes-cases: THREADS = 2

bowhead_rse-buffers:
	$(call buffers_run,bowhead_rse,$(BUFFERS_DIR))

rse_tile-buffers:
	$(call buffers_run,rse_tile,$(BUFFERS_DIR))

# BAD INPUTS
# Each case runs the tile with one input replaced and must fail with the
# text given: $(1) the case, $(2) the input, $(3) the text.
BUFFER_CAUSES_CASES = tests/cases/buffer_causes

define buffer_causes_case
	mkdir -p $(BUFFERS_DIR)/cases
	$(MAKE) --no-print-directory rse_tile-buffers BUFFERS_DIR=$(BUFFERS_DIR)/cases/$(1) $(2) \
	  > $(BUFFERS_DIR)/cases/$(1).out 2>&1; status=$$?; grep '^buffer causes' $(BUFFERS_DIR)/cases/$(1).out; \
	  if [ $$status -ne 0 ] && grep -q '^buffer causes .*$(3).*FAIL$$' $(BUFFERS_DIR)/cases/$(1).out; \
	  then echo "buffer causes case $(1): fails as it must"; else echo "buffer causes case $(1): did not fail on '$(3)' FAIL"; exit 1; fi
endef

buffer-causes-cases:
	$(call buffer_causes_case,missing_spef,BUFFERS_SPEF=$(BUFFER_CAUSES_CASES)/missing.spef,missing or empty)
	$(call buffer_causes_case,other_summary,BUFFERS_SUMMARY=$(BUFFER_CAUSES_CASES)/other_summary.txt,do not add up)
	$(call buffer_causes_case,unparsed_activity,BUFFERS_ACTIVITY=$(BUFFER_CAUSES_CASES)/unparsed.saif,unparsed activity line)

.PHONY: bowhead_rse-buffers rse_tile-buffers buffer-causes-cases
