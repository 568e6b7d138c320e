# POWER BREAKDOWN
# The power ratios' runs split by group and by unit: each run's activity on
# the final netlists of both levels, read exactly as the power ratios read
# it (scripts/power_setup.tcl), reported per instance, output net and
# register clock pin (scripts/power_breakdown.tcl), then grouped and checked
# against report_power's total and the power ratios' figure of the same run
# (scripts/power_breakdown.py). The runs' SAIF, logs and results come from
# make power-ratios-GRADE, which runs first unless POWER_BREAKDOWN_AFTER is
# set empty; the layouts are named by the POWER_* variables of signoff.mk,
# so that existing layouts and activity can be read without a rebuild.
POWER_BREAKDOWN_DIR = $(BUILD)/power_breakdown
POWER_BREAKDOWN_RUNS = workload idle partial
POWER_BREAKDOWN_INPUTS = $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(POWER_TOP_SPEF) $(POWER_TILE_SPEF)

power-breakdown: $(addprefix power-breakdown-,$(SIGNOFF_GRADES))

POWER_BREAKDOWN_AFTER ?= power-ratios-

power-breakdown-%: $(if $(POWER_BREAKDOWN_AFTER),$(POWER_BREAKDOWN_AFTER)%)
	$(MAKE) --no-print-directory breakdown-sessions-$*
	python3 scripts/power_breakdown.py runs $(POWER_BREAKDOWN_DIR)/$* $(POWER_DIR)/$* $(GRADE_PERIOD_NS_$*) $(POWER_BREAKDOWN_RUNS)

breakdown-sessions-%: $(foreach run,$(POWER_BREAKDOWN_RUNS),$(POWER_BREAKDOWN_DIR)/%/$(run).session.txt)
	@true

.PRECIOUS: $(POWER_BREAKDOWN_DIR)/%.session.txt

# The stem is GRADE/RUN. A missing input stops make before the session; the
# power ratios' result is read by the script, since its own rule always runs
# the benches again.
$(POWER_BREAKDOWN_DIR)/%.session.txt: breakdown_grade = $(*D)
$(POWER_BREAKDOWN_DIR)/%.session.txt: breakdown_run = $(*F)
$(POWER_BREAKDOWN_DIR)/%.session.txt: $(POWER_DIR)/%.saif $(POWER_BREAKDOWN_INPUTS) \
  scripts/power_setup.tcl scripts/power_breakdown.tcl
	@[ -n "$(GRADE_FUNC_$(breakdown_grade))" ] || { echo "power breakdown: $* names no grade FAIL"; exit 1; }
	mkdir -p $(POWER_BREAKDOWN_DIR)/$(breakdown_grade)
	env PLATFORM_DIR=$(PLATFORM_DIR) POWER_RUN=$(breakdown_run) POWER_ACTIVITY=$(POWER_DIR)/$*.saif \
	  BREAKDOWN_PREFIX=$(POWER_BREAKDOWN_DIR)/$* POWER_SDC=constraints/bowhead_rse/$(GRADE_FUNC_$(breakdown_grade)).sdc \
	  TOP_NETLIST=$(POWER_TOP_NETLIST) TILE_NETLIST=$(POWER_TILE_NETLIST) TOP_SPEF=$(POWER_TOP_SPEF) TILE_SPEF=$(POWER_TILE_SPEF) \
	  $(call layout_command,scripts/power_breakdown.tcl,$(POWER_BREAKDOWN_DIR)/$*.log) > $(POWER_BREAKDOWN_DIR)/$*.out 2>&1; \
	  status=$$?; grep '^power' $(POWER_BREAKDOWN_DIR)/$*.out || tail -3 $(POWER_BREAKDOWN_DIR)/$*.out; \
	  [ $$status -eq 0 ] && [ -s $@ ] || { rm -f $@; exit 1; }

# The tile's figure in sign-off's own power check, split the same way by the
# engine's full-load run of the grade. Sign-off writes its table to
# build/signoff/CONFIG/power.
POWER_BREAKDOWN_SIGNOFF_rse_tile_1g35 ?= build/signoff/rse_tile-1g35/power/instances.tsv
POWER_BREAKDOWN_SIGNOFF_rse_tile_1g23 ?= build/signoff/rse_tile/power/instances.tsv

breakdown-signoff-tile-%:
	python3 scripts/power_breakdown.py signoff $(POWER_BREAKDOWN_SIGNOFF_rse_tile_$*) $(POWER_BREAKDOWN_DIR)/$*/workload.csv \
	  $(POWER_BREAKDOWN_DIR)/$*/signoff_tile.txt

# BAD INPUTS
# Each case must make the breakdown fail where the real run passes: no
# activity file, an activity line that the reader does not know, and a
# per-instance table whose figures no longer add up to the report.
POWER_BREAKDOWN_CASES = $(BUILD)/power_breakdown/cases

power-breakdown-cases:
	env BUILD=$(BUILD) POWER_DIR=$(POWER_DIR) POWER_BREAKDOWN_DIR=$(POWER_BREAKDOWN_DIR) CASES=$(POWER_BREAKDOWN_CASES) \
	  MAKE="$(MAKE)" sh tests/cases/power_breakdown/run.sh
.PHONY: power-breakdown power-breakdown-cases
