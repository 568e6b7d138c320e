# TILE BOUNDARY
# The top's setup paths into and out of every tile at SS in func, on the
# final layouts of both levels, beside the tile's own port budgets
# (scripts/tile_boundary.tcl): a session of the tile alone for the mean
# clock arrival at its registers and its budgets, one of the top with the
# tiles as Liberty views, as the top's sign-off times them, and one flat
# with the tiles' netlists and parasitics. The last step writes
# report.txt and a PASS or FAIL line for each class of path.
TILE_BOUNDARY_DIR = $(BUILD)/tile_boundary
TILE_BOUNDARY_STEPS = tile views flat
TILE_BOUNDARY_INPUTS = TOP_ODB=$(BUILD)/bowhead_rse/5_final.odb TOP_SPEF=$(BUILD)/bowhead_rse/5_final.spef \
  TOP_NETLIST=$(BUILD)/bowhead_rse/5_final.v TOP_SDC=constraints/bowhead_rse/func.sdc \
  TILE_LIB=$(BUILD)/rse_tile/rse_tile_SS.lib TILE_NETLIST=$(BUILD)/rse_tile/5_final.v \
  TILE_SPEF=$(BUILD)/rse_tile/5_final.spef TILE_SDC=constraints/rse_tile/func.sdc

# $(1) is the folder of the results and $(2) inputs that replace the
# defaults (NAME=FILE). Every session runs even after a failure, and the
# report step fails on any result that is missing.
tile_boundary_run = mkdir -p $(1) && rm -f $(1)/*.result $(1)/report.txt; \
  for step in $(TILE_BOUNDARY_STEPS); do \
    env PLATFORM_DIR=$(PLATFORM_DIR) BOUNDARY_STEP=$$step BOUNDARY_DIR=$(1) $(TILE_BOUNDARY_INPUTS) $(2) \
      $(call layout_command,scripts/tile_boundary.tcl,$(1)/$$step.log) > $(1)/$$step.out 2>&1; \
    grep '^tile boundary' $(1)/$$step.out || tail -3 $(1)/$$step.out; \
  done; \
  env BOUNDARY_STEP=report BOUNDARY_DIR=$(1) tclsh scripts/tile_boundary.tcl

# Two threads a session.
tile-boundary tile-boundary-cases: THREADS = 2

tile-boundary:
	$(call tile_boundary_run,$(TILE_BOUNDARY_DIR))

# BAD INPUTS
# Each must fail with the text given: $(1) is the case, $(2) the input
# that it replaces and $(3) the text of its FAIL line.
TILE_BOUNDARY_CASES = tests/cases/tile_boundary

define tile_boundary_case
	mkdir -p $(TILE_BOUNDARY_DIR)/cases
	{ $(call tile_boundary_run,$(TILE_BOUNDARY_DIR)/cases/$(1),$(2)); } > $(TILE_BOUNDARY_DIR)/cases/$(1).out 2>&1; status=$$?; \
	  grep '^tile boundary' $(TILE_BOUNDARY_DIR)/cases/$(1).out; \
	  if [ $$status -ne 0 ] && grep -q '^tile boundary.*$(3).*FAIL$$' $(TILE_BOUNDARY_DIR)/cases/$(1).out; \
	  then echo "tile boundary case $(1): fails as it must"; else echo "tile boundary case $(1): did not fail on '$(3)' FAIL"; exit 1; fi
endef

tile-boundary-cases:
	$(call tile_boundary_case,tight_budget,TILE_SDC=$(TILE_BOUNDARY_CASES)/tight_budget.sdc,over the budget of 100.0 ps)
	$(call tile_boundary_case,empty_spef,TILE_SPEF=$(TILE_BOUNDARY_CASES)/empty.spef,missing or empty)
	$(call tile_boundary_case,boundary_cut,TOP_SDC=$(TILE_BOUNDARY_CASES)/boundary_cut.sdc,no timed path)
	$(call tile_boundary_case,setup_uncertainty,TOP_SDC=$(TILE_BOUNDARY_CASES)/setup_uncertainty.sdc,negative slack)
.PHONY: tile-boundary tile-boundary-cases
