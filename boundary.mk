# TILE BOUNDARY
# The top's paths into and out of every tile, each pin against the budget of
# its own port group in the tile's constraints (scripts/tile_boundary.tcl).
# A grade takes twelve sessions, each of one mode at one corner (setup at SS,
# hold at FF): the tile alone, the top with the tiles as Liberty views, and
# the top flat with the tiles' netlists and parasitics. The report step then
# writes GRADE/report.txt and a PASS or FAIL line for each group and mode.
# Two threads a session, so make -j2 keeps to four.
BOUNDARY_DIR ?= $(BUILD)/tile_boundary
TILE_BOUNDARY_GRADES = 1g35 1g23
TILE_BOUNDARY_MODES ?= func shift
TILE_BOUNDARY_SESSIONS = $(foreach step,flat views tile,$(foreach mode,$(TILE_BOUNDARY_MODES),$(step)_$(mode)_SS $(step)_$(mode)_FF))

# INPUTS
# Each can be replaced on the command line, to check other layouts (release
# 1.2's rebuild, for one) with their own constraints. TILE_SDC_FUNC and
# TOP_SDC_FUNC, where given, replace the functional constraints of both
# grades.
TOP_ODB ?= $(BUILD)/bowhead_rse/5_final.odb
TOP_SPEF ?= $(BUILD)/bowhead_rse/5_final.spef
TOP_NETLIST ?= $(BUILD)/bowhead_rse/5_final.v
TILE_LIB_SS ?= $(BUILD)/rse_tile/rse_tile_SS.lib
TILE_LIB_FF ?= $(BUILD)/rse_tile/rse_tile_FF.lib
TILE_NETLIST ?= $(BUILD)/rse_tile/5_final.v
TILE_SPEF ?= $(BUILD)/rse_tile/5_final.spef
TILE_SDC_FUNC_1g35 ?= constraints/rse_tile/func.sdc
TILE_SDC_FUNC_1g23 ?= constraints/rse_tile/func_1g23.sdc
TOP_SDC_FUNC_1g35 ?= constraints/bowhead_rse/func.sdc
TOP_SDC_FUNC_1g23 ?= constraints/bowhead_rse/func_1g23.sdc
TILE_SDC_SHIFT ?= constraints/rse_tile/shift.sdc
TOP_SDC_SHIFT ?= constraints/bowhead_rse/shift.sdc

# $(1) is the grade, $(2) the mode and $(3) the corner.
tile_boundary_sdc = $(if $(filter func,$(2)),$(or $($(4)_SDC_FUNC),$($(4)_SDC_FUNC_$(1))),$($(4)_SDC_SHIFT))
tile_boundary_inputs = TOP_ODB=$(TOP_ODB) TOP_SPEF=$(TOP_SPEF) TOP_NETLIST=$(TOP_NETLIST) \
  TILE_LIB=$(TILE_LIB_$(3)) TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) \
  TILE_SDC=$(call tile_boundary_sdc,$(1),$(2),$(3),TILE) TOP_SDC=$(call tile_boundary_sdc,$(1),$(2),$(3),TOP)

# One session: $(1) is the folder, $(2) the grade and $(3) the session
# (STEP_MODE_CORNER). It always ends with status 0 and leaves its own in
# SESSION.status, so that every session runs and the report names each one
# that failed.
tile_boundary_session = mkdir -p $(1) && rm -f $(1)/$(3).result $(1)/$(3).status; \
  env PLATFORM_DIR=$(PLATFORM_DIR) BOUNDARY_STEP=$(word 1,$(subst _, ,$(3))) BOUNDARY_MODE=$(word 2,$(subst _, ,$(3))) \
    BOUNDARY_CORNER=$(word 3,$(subst _, ,$(3))) BOUNDARY_DIR=$(1) BOUNDARY_GRADE=$(2) \
    $(call tile_boundary_inputs,$(2),$(word 2,$(subst _, ,$(3))),$(word 3,$(subst _, ,$(3)))) \
    $(call layout_command,scripts/tile_boundary.tcl,$(1)/$(3).log) > $(1)/$(3).out 2>&1; \
  echo $$? > $(1)/$(3).status; \
  grep '^tile boundary' $(1)/$(3).out || tail -3 $(1)/$(3).out

tile-boundary%: THREADS = 2

# The report of grade $(1).
tile_boundary_report = env BOUNDARY_STEP=report BOUNDARY_DIR=$(BOUNDARY_DIR)/$(1) BOUNDARY_GRADE=$(1) \
  BOUNDARY_MODES="$(TILE_BOUNDARY_MODES)" tclsh scripts/tile_boundary.tcl

define tile_boundary_grade
tile-boundary-$(1): $(addprefix tile-boundary-$(1)-,$(TILE_BOUNDARY_SESSIONS))
	$$(call tile_boundary_report,$(1))

$(addprefix tile-boundary-$(1)-,$(TILE_BOUNDARY_SESSIONS)): tile-boundary-$(1)-%:
	@$$(call tile_boundary_session,$(BOUNDARY_DIR)/$(1),$(1),$$*)

.PHONY: tile-boundary-$(1) $(addprefix tile-boundary-$(1)-,$(TILE_BOUNDARY_SESSIONS))
endef
$(foreach grade,$(TILE_BOUNDARY_GRADES),$(eval $(call tile_boundary_grade,$(grade))))

# Both grades, each report written even where the other fails.
tile-boundary: $(foreach grade,$(TILE_BOUNDARY_GRADES),$(addprefix tile-boundary-$(grade)-,$(TILE_BOUNDARY_SESSIONS)))
	status=0; $(foreach grade,$(TILE_BOUNDARY_GRADES),$(call tile_boundary_report,$(grade)) || status=1;) exit $$status

# BAD INPUTS
# Each case runs the sessions of one mode (func unless $(5) names shift) of
# the 1.35168 GHz grade with one input replaced, and must fail with the text
# given. $(1) is the case, $(2) the input that it replaces, $(3) the text of
# its FAIL line and $(4) the groups, if any, whose lines of that mode must
# still PASS.
TILE_BOUNDARY_CASES = tests/cases/tile_boundary
TILE_BOUNDARY_CASE_NAMES = tight_budget empty_spef boundary_cut setup_uncertainty own_group_budget hold_min_delay \
  scan_en_budget

define tile_boundary_case
tile-boundary-case-$(1):
	mkdir -p $(BOUNDARY_DIR)/cases
	$(MAKE) --no-print-directory tile-boundary-1g35 BOUNDARY_DIR=$(BOUNDARY_DIR)/cases/$(1) TILE_BOUNDARY_MODES=$(or $(5),func) $(2) \
	  > $(BOUNDARY_DIR)/cases/$(1).out 2>&1; status=$$$$?; \
	  grep '^tile boundary' $(BOUNDARY_DIR)/cases/$(1).out; \
	  if [ $$$$status -ne 0 ] && grep -q '^tile boundary .*$(3).* FAIL$$$$' $(BOUNDARY_DIR)/cases/$(1).out \
	    $(foreach group,$(4),&& grep -q '^tile boundary 1g35 $(or $(5),func) $(group): .* PASS$$$$' $(BOUNDARY_DIR)/cases/$(1).out); \
	  then echo "tile boundary case $(1): fails as it must"; \
	  else echo "tile boundary case $(1): did not fail on '$(3)'$(if $(4), with $(4) passing) FAIL"; exit 1; fi

.PHONY: tile-boundary-case-$(1)
endef
$(eval $(call tile_boundary_case,tight_budget,TILE_SDC_FUNC=$(TILE_BOUNDARY_CASES)/tight_budget.sdc,budget 100.0 ps))
$(eval $(call tile_boundary_case,empty_spef,TILE_SPEF=$(TILE_BOUNDARY_CASES)/empty.spef,missing or empty))
$(eval $(call tile_boundary_case,boundary_cut,TOP_SDC_FUNC=$(TILE_BOUNDARY_CASES)/boundary_cut.sdc,no timed path))
$(eval $(call tile_boundary_case,setup_uncertainty,TOP_SDC_FUNC=$(TILE_BOUNDARY_CASES)/setup_uncertainty.sdc,negative slack))
$(eval $(call tile_boundary_case,own_group_budget,TILE_SDC_FUNC=$(TILE_BOUNDARY_CASES)/own_group_budget.sdc,func ray_phasor: .*budget 210.0 ps.*under 20 ps,ray_control lane_en rst))
$(eval $(call tile_boundary_case,hold_min_delay,TILE_SDC_FUNC=$(TILE_BOUNDARY_CASES)/hold_min_delay.sdc,func rst: .*before the minimum input delay of 50.0 ps))
$(eval $(call tile_boundary_case,scan_en_budget,TILE_SDC_SHIFT=$(TILE_BOUNDARY_CASES)/scan_en_budget.sdc,shift scan_en: .*budget 2000.0 ps.*under 20 ps,scan_in scan_out,shift))

tile-boundary-cases: $(addprefix tile-boundary-case-,$(TILE_BOUNDARY_CASE_NAMES))

.PHONY: tile-boundary tile-boundary-cases
