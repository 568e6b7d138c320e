# BOUNDARY PATHS
# Where the top's share of the paths across a tile's edge goes, at SS
# (scripts/boundary_paths.tcl): for the worst pin of each port group of
# each tile, the launch and capture clocks against the tile's mean register
# clock, clock-to-output, buffers and logic, wire delay with its routed
# length against the straight distance, the buffer tree behind the
# launching register or after the tile's pin, the setup and the tile's own
# need. The groups are the ray fields, lane_en, rst, tap_word and tap_valid
# in func and the scan ports in shift. In each mode a session of the tile
# alone gives its mean register clock and budgets, a flat session times the
# tiles with their netlists and parasitics, and a session with the tiles as
# Liberty views times the top as its sign-off does and measures the wires
# and trees of both on the top's database. The summary step writes a report
# for each session and summary.txt, and fails on any session that did not
# give its result. Two threads a session; make -j2 runs the two modes side
# by side.
BOUNDARY_PATHS_MODES = func shift
PATHS_DIR ?= $(BUILD)/boundary_paths
TOP_ODB ?= $(BUILD)/bowhead_rse/5_final.odb
TOP_SPEF ?= $(BUILD)/bowhead_rse/5_final.spef
TOP_NETLIST ?= $(BUILD)/bowhead_rse/5_final.v
TOP_SDC ?= constraints/bowhead_rse/func.sdc
TOP_SHIFT_SDC ?= constraints/bowhead_rse/shift.sdc
TILE_LIB ?= $(BUILD)/rse_tile/rse_tile_SS.lib
TILE_NETLIST ?= $(BUILD)/rse_tile/5_final.v
TILE_SPEF ?= $(BUILD)/rse_tile/5_final.spef
TILE_SDC ?= constraints/rse_tile/func.sdc
TILE_SHIFT_SDC ?= constraints/rse_tile/shift.sdc

boundary_paths_sdc_func = TOP_SDC=$(TOP_SDC) TILE_SDC=$(TILE_SDC)
boundary_paths_sdc_shift = TOP_SDC=$(TOP_SHIFT_SDC) TILE_SDC=$(TILE_SHIFT_SDC)
boundary_paths_inputs = PLATFORM_DIR=$(PLATFORM_DIR) PATHS_DIR=$(PATHS_DIR) TOP_ODB=$(TOP_ODB) TOP_SPEF=$(TOP_SPEF) \
  TOP_NETLIST=$(TOP_NETLIST) TILE_LIB=$(TILE_LIB) TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF)

boundary-paths: $(addprefix boundary-paths-,$(BOUNDARY_PATHS_MODES))
	env BOUNDARY_STEP=summary BOUNDARY_MODES="$(BOUNDARY_PATHS_MODES)" PATHS_DIR=$(PATHS_DIR) tclsh scripts/boundary_paths.tcl

$(addprefix boundary-paths-,$(BOUNDARY_PATHS_MODES)): THREADS = 2

# The sessions of one mode, in order; each runs even after a failure, so
# that the summary names every session that gave no result.
$(addprefix boundary-paths-,$(BOUNDARY_PATHS_MODES)): boundary-paths-%:
	mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/$*_SS_*.result
	for step in tile flat views; do \
	  env $(boundary_paths_inputs) $(boundary_paths_sdc_$*) BOUNDARY_MODE=$* BOUNDARY_STEP=$$step \
	    $(call layout_command,scripts/boundary_paths.tcl,$(PATHS_DIR)/$*_SS_$$step.log) > $(PATHS_DIR)/$*_SS_$$step.out 2>&1; \
	  grep '^boundary paths' $(PATHS_DIR)/$*_SS_$$step.out || tail -3 $(PATHS_DIR)/$*_SS_$$step.out; \
	done

# BAD INPUTS
# Each must fail with the text given: $(1) is the case, $(2) the input that
# it replaces and $(3) the text of its FAIL line. The cases run in func only.
BOUNDARY_PATHS_CASES = tests/cases/tile_boundary

define boundary_paths_case
	mkdir -p $(PATHS_DIR)/cases
	$(MAKE) --no-print-directory boundary-paths BOUNDARY_PATHS_MODES=func PATHS_DIR=$(PATHS_DIR)/cases/$(1) $(2) \
	  > $(PATHS_DIR)/cases/$(1).out 2>&1; status=$$?; grep '^boundary paths.*FAIL$$' $(PATHS_DIR)/cases/$(1).out; \
	  if [ $$status -ne 0 ] && grep -q '^boundary paths.*$(3).*FAIL$$' $(PATHS_DIR)/cases/$(1).out; \
	  then echo "boundary paths case $(1): fails as it must"; else echo "boundary paths case $(1): did not fail on '$(3)' FAIL"; exit 1; fi
endef

# The third case is the top's constraints with port_reference_pin left
# unread (tests/cases/no_port_reference.sed), so that the flat session's
# port delays count from the mean of every register, the tiles' included.
boundary-paths-cases:
	$(call boundary_paths_case,empty_spef,TILE_SPEF=$(BOUNDARY_PATHS_CASES)/empty.spef,missing or empty)
	$(call boundary_paths_case,boundary_cut,TOP_SDC=$(BOUNDARY_PATHS_CASES)/boundary_cut.sdc,no timed path)
	rm -rf $(PATHS_DIR)/cases/no_port_reference && mkdir -p $(PATHS_DIR)/cases/no_port_reference
	cp constraints/bowhead_rse/*.sdc $(PATHS_DIR)/cases/no_port_reference/
	sed -i -f tests/cases/no_port_reference.sed $(PATHS_DIR)/cases/no_port_reference/interfaces.sdc
	$(call boundary_paths_case,port_reference,TOP_SDC=$(PATHS_DIR)/cases/no_port_reference/func.sdc,not count from the port reference)
.PHONY: boundary-paths boundary-paths-cases $(addprefix boundary-paths-,$(BOUNDARY_PATHS_MODES))
