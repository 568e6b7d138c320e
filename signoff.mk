# SIGN-OFF CONFIGURATIONS
# The layout is built once in BUILD, at the 1.35168 GHz grade, and signed
# off at two grades: 1g35 (739.8 ps, signoff/LEVEL-1g35.toml) and 1g23, the
# specification's own 1.2288 GHz (813.8 ps, signoff/LEVEL.toml). The worst
# paths read each level's configuration of the grade that the layout is
# built for.
SIGNOFF_GRADES = 1g35 1g23
SIGNOFF_CONFIGS_rse_tile = rse_tile-1g35 rse_tile
SIGNOFF_CONFIGS_bowhead_rse = bowhead_rse-1g35 bowhead_rse
SIGNOFF_NAME_rse_tile = rse_tile-1g35
SIGNOFF_NAME_bowhead_rse = bowhead_rse-1g35

# Each grade's functional clock period in ns, which its power runs are
# given as sign-off gives it to its own bench runs, so that they toggle at
# the grade's clock, and the top's functional mode file of the grade.
GRADE_PERIOD_NS_1g35 = 0.7398
GRADE_PERIOD_NS_1g23 = 0.8138
GRADE_FUNC_1g35 = func
GRADE_FUNC_1g23 = func_1g23

# The clock stop check runs once, at the grade that the layout is built for.
BENCH_PERIOD_NS = $(GRADE_PERIOD_NS_1g35)

# OWN SIGN-OFF CHECKS
# Flat timing of the top with its eight tiles, the four-state reset check
# and the idle and partial power ratios. Each fails when it cannot measure.
.PHONY: flat-timing reset-x-check power-ratios

# FLAT TIMING
# Setup at SS and hold at FF in both modes, each in a session of its own on
# the final netlists and parasitics of both levels, with the top's mode
# files from FLAT_CONSTRAINTS. A session is named MODE_CORNER after its
# mode file, and writes to FLAT_TIMING_DIR/GRADE: func_1g23 and shift_1g23
# are the 1.2288 GHz grade's, func and shift the 1.35168 GHz grade's. Scan
# shift runs at 100 MHz at both grades (shift_1g23.sdc reads shift.sdc), so
# the two grades' shift sessions time the same paths against the same
# clock; each grade still runs both modes, so that its record is whole.
FLAT_TIMING_RUNS_1g35 = func_SS func_FF shift_SS shift_FF
FLAT_TIMING_RUNS_1g23 = func_1g23_SS func_1g23_FF shift_1g23_SS shift_1g23_FF
FLAT_TIMING_DIR = $(BUILD)/flat_timing
FLAT_CONSTRAINTS = constraints/bowhead_rse
# The folders and stage of each level's netlist and parasitics.
FLAT_TOP = $(BUILD)/bowhead_rse
FLAT_TOP_STAGE = 5_final
FLAT_TILE = $(BUILD)/rse_tile
FLAT_TILE_STAGE = 5_final

flat-timing: $(addprefix flat-timing-,$(SIGNOFF_GRADES))

flat-timing-1g35: $(addprefix flat-timing-,$(FLAT_TIMING_RUNS_1g35))
flat-timing-1g23: $(addprefix flat-timing-,$(FLAT_TIMING_RUNS_1g23))
.PHONY: $(addprefix flat-timing-,$(SIGNOFF_GRADES))

# One thread a session; make -j4 runs four side by side.
flat-timing-%: THREADS = 1
flat-timing-%: flat_corner = $(lastword $(subst _, ,$*))
flat-timing-%: flat_mode = $(patsubst %_$(flat_corner),%,$*)
flat-timing-%: flat_dir = $(FLAT_TIMING_DIR)/$(or $(word 2,$(subst _, ,$(flat_mode))),1g35)

flat-timing-%:
	mkdir -p $(flat_dir)
	env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) \
	  FLAT_REPORTS=$(flat_dir) FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) \
	  TOP_NETLIST=$(FLAT_TOP)/$(FLAT_TOP_STAGE).v TOP_SPEF=$(FLAT_TOP)/$(FLAT_TOP_STAGE).spef \
	  TILE_NETLIST=$(FLAT_TILE)/$(FLAT_TILE_STAGE).v TILE_SPEF=$(FLAT_TILE)/$(FLAT_TILE_STAGE).spef \
	  $(call layout_command,scripts/flat_timing.tcl,$(flat_dir)/$*.log) \
	  > $(flat_dir)/$*.out 2>&1; status=$$?; \
	  grep -A7 '^flat timing' $(flat_dir)/$*.out || tail -3 $(flat_dir)/$*.out; exit $$status

# WORST PATHS
# The three worst setup paths at SS and hold paths at FF of each level's
# final layout, in every mode of its sign-off configuration, each mode and
# corner in a session of its own on sign-off's extracted parasitics, with
# each path's time split by where it goes (scripts/worst_paths.tcl). It
# reads the level's sign-off run in build/signoff, so sign-off's timing
# must have run on the same layout; each worst slack is printed beside
# sign-off's. The top's tiles are timed by their Liberty views. PATHS_ODB,
# PATHS_SPEF, PATHS_CONFIG and PATHS_SIGNOFF_DIR replace the default
# inputs: the level's final database in BUILD, and the configuration,
# parasitics and report of its sign-off run.
WORST_PATHS_DIR = $(BUILD)/worst_paths
WORST_PATHS_LEVELS = rse_tile bowhead_rse
WORST_PATHS_CASES = tests/cases/worst_paths
worst_paths_modes = $(shell awk '/^\[/ { inside = ($$0 == "[[mode]]") } inside && sub(/^name *= *"/, "") && sub(/".*$$/, "")' signoff/$(SIGNOFF_NAME_$(1)).toml)
WORST_PATHS_RUNS = $(foreach level,$(WORST_PATHS_LEVELS),$(foreach mode,$(call worst_paths_modes,$(level)),$(level)-$(mode)-SS $(level)-$(mode)-FF))
PATHS_ODB ?=
PATHS_SPEF ?=
PATHS_CONFIG ?=
PATHS_SIGNOFF_DIR ?=

# The inputs of one level's path session; $(1) is the level.
paths_inputs = PATHS_ODB=$(or $(PATHS_ODB),$(BUILD)/$(1)/5_final.odb) PATHS_SPEF=$(PATHS_SPEF) \
  PATHS_CONFIG=$(or $(PATHS_CONFIG),signoff/$(SIGNOFF_NAME_$(1)).toml) PATHS_SIGNOFF_DIR=$(or $(PATHS_SIGNOFF_DIR),build/signoff/$(SIGNOFF_NAME_$(1)))

worst-paths: $(addprefix worst-paths-,$(WORST_PATHS_RUNS)) tap-paths
	@for level in $(WORST_PATHS_LEVELS); do \
	  case " $(WORST_PATHS_RUNS) " in *" $$level-"*) ;; *) echo "worst paths: the configuration of $$level lists no mode FAIL"; exit 1;; esac; \
	done

# Two threads a session; make -j2 runs two side by side.
worst-paths-%: THREADS = 2
worst-paths-%: wp_level = $(word 1,$(subst -, ,$*))
worst-paths-%: wp_mode = $(word 2,$(subst -, ,$*))
worst-paths-%: wp_corner = $(word 3,$(subst -, ,$*))

worst-paths-%:
	mkdir -p $(WORST_PATHS_DIR)/$(wp_level)
	env PLATFORM_DIR=$(PLATFORM_DIR) PATHS_LEVEL=$(wp_level) PATHS_MODE=$(wp_mode) PATHS_CORNER=$(wp_corner) \
	  PATHS_MACRO_LIBS="$($(wp_level)_MACRO_LIBS_$(wp_corner))" \
	  PATHS_REPORT=$(WORST_PATHS_DIR)/$(wp_level)/$(wp_mode)_$(wp_corner).txt $(call paths_inputs,$(wp_level)) \
	  $(call layout_command,scripts/worst_paths.tcl,$(WORST_PATHS_DIR)/$(wp_level)/$(wp_mode)_$(wp_corner).log) \
	  > $(WORST_PATHS_DIR)/$(wp_level)/$(wp_mode)_$(wp_corner).out 2>&1; status=$$?; \
	  grep -A4 '^worst paths' $(WORST_PATHS_DIR)/$(wp_level)/$(wp_mode)_$(wp_corner).out || tail -3 $(WORST_PATHS_DIR)/$(wp_level)/$(wp_mode)_$(wp_corner).out; exit $$status

# TAP PATHS
# The worst setup path at SS of each tap field of the tile, from its
# accumulator to its tap word registers and from those to its tap_word
# ports, with logic depth and cell and wire delay (scripts/tap_paths.tcl),
# on the inputs that worst-paths reads.
tap-paths: THREADS = 2

tap-paths:
	mkdir -p $(WORST_PATHS_DIR)/rse_tile
	env PLATFORM_DIR=$(PLATFORM_DIR) PATHS_LEVEL=rse_tile PATHS_MODE=func PATHS_CORNER=SS \
	  PATHS_MACRO_LIBS="$(rse_tile_MACRO_LIBS_SS)" PATHS_REPORT=$(WORST_PATHS_DIR)/rse_tile/tap_paths.txt \
	  $(call paths_inputs,rse_tile) \
	  $(call layout_command,scripts/tap_paths.tcl,$(WORST_PATHS_DIR)/rse_tile/tap_paths.log) \
	  > $(WORST_PATHS_DIR)/rse_tile/tap_paths.out 2>&1; status=$$?; \
	  grep -A20 '^tap paths' $(WORST_PATHS_DIR)/rse_tile/tap_paths.out || tail -3 $(WORST_PATHS_DIR)/rse_tile/tap_paths.out; exit $$status

# Bad inputs, each of which must fail with the text given: $(1) the case,
# $(2) the input it replaces, $(3) the text, $(4) the target and $(5) the
# words that start its lines, where these are not those of the tile's
# functional worst paths at SS.
define worst_paths_case
	mkdir -p $(WORST_PATHS_DIR)/cases
	$(MAKE) --no-print-directory $(or $(4),worst-paths-rse_tile-func-SS) WORST_PATHS_DIR=$(WORST_PATHS_DIR)/cases/$(1) $(2) \
	  > $(WORST_PATHS_DIR)/cases/$(1).out 2>&1; status=$$?; grep '^$(or $(5),worst paths)' $(WORST_PATHS_DIR)/cases/$(1).out; \
	  if [ $$status -ne 0 ] && grep -q '^$(or $(5),worst paths).*$(3).*FAIL$$' $(WORST_PATHS_DIR)/cases/$(1).out; \
	  then echo "worst paths case $(1): fails as it must"; else echo "worst paths case $(1): did not fail on '$(3)' FAIL"; exit 1; fi
endef

worst-paths-cases:
	$(call worst_paths_case,empty_spef,PATHS_SPEF=$(WORST_PATHS_CASES)/empty.spef,missing or empty)
	$(call worst_paths_case,unclocked,PATHS_CONFIG=$(WORST_PATHS_CASES)/unclocked.toml,0 of 3 paths timed)
	$(call worst_paths_case,tap_unclocked,PATHS_CONFIG=$(WORST_PATHS_CASES)/unclocked.toml,no timed path,tap-paths,tap paths)
.PHONY: worst-paths worst-paths-cases tap-paths

# Each grade's worst paths, each on its own sign-off run of the same
# layouts and into a folder of its own.
worst-paths-grades:
	$(MAKE) --no-print-directory -j2 worst-paths WORST_PATHS_DIR=$(WORST_PATHS_DIR)/1g35
	$(MAKE) --no-print-directory -j2 worst-paths WORST_PATHS_DIR=$(WORST_PATHS_DIR)/1g23 \
	  $(foreach level,$(WORST_PATHS_LEVELS),SIGNOFF_NAME_$(level)=$(level))
.PHONY: worst-paths-grades

# RESET CHECK
# The RTL top from an unknown start, with the project's simulation models.
# RESET_X_REPLACE names copies of RTL files that stand in for the files of
# the same name.
RESET_X_DIR = $(BUILD)/reset_x_check
RESET_X_REPLACE ?=
RESET_X_SOURCES = $(filter-out $(addprefix rtl/,$(notdir $(RESET_X_REPLACE))),$(RTL_SOURCES)) $(RESET_X_REPLACE) \
  $(wildcard sim/*.sv) scripts/reset_x_check.sv

reset-x-check:
	mkdir -p $(RESET_X_DIR)
	$(call simulation_command,reset_x_check,$(RESET_X_SOURCES),1) > $(RESET_X_DIR)/reset_x_check.log 2>&1; \
	  status=$$?; grep 'reset-x-check' $(RESET_X_DIR)/reset_x_check.log; \
	  [ $$status -eq 0 ] && grep -q '^reset-x-check PASS$$' $(RESET_X_DIR)/reset_x_check.log

# CLOCK STOP CHECK
# Runs of the top testbench under tb/rse_clock_stop_check.sv, which looks
# inside the design: every gated clock rises only where the specification
# lets its gate open (pass window, masks, rays in its stages), reset opens
# every gate, and each reset branch is released with the state that reset
# sets. CLOCK_STOP_REPLACE names copies of RTL files that stand in for the
# files of the same name.
CLOCK_STOP_DIR = $(BUILD)/clock_stop_check
CLOCK_STOP_REPLACE ?=
CLOCK_STOP_RUNS = workload:1 idle:2 partial:3 collide:5 reset:7
CLOCK_STOP_BENCH = model/rse_model_pkg.sv tb/rse_bench_if.sv tb/rse_bench_pkg.sv tb/rse_clock_stop_check.sv
CLOCK_STOP_SOURCES = $(filter-out $(addprefix rtl/,$(notdir $(CLOCK_STOP_REPLACE))),$(RTL_SOURCES)) $(CLOCK_STOP_REPLACE) \
  $(wildcard sim/*.sv) $(CLOCK_STOP_BENCH)

clock-stop-check:
	@rm -rf $(CLOCK_STOP_DIR) && mkdir -p $(CLOCK_STOP_DIR)
	@failed=0; \
	for run in $(CLOCK_STOP_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(call simulation_command,rse_clock_stop_check,$(CLOCK_STOP_SOURCES),$$seed) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) \
	    > $(CLOCK_STOP_DIR)/$$test.log 2>&1; status=$$?; \
	  grep -h '^clock-stop-check' $(CLOCK_STOP_DIR)/$$test.log | grep -v ' PASS$$\| FAIL$$'; \
	  if [ $$status -ne 0 ] || ! grep -q '^clock-stop-check PASS$$' $(CLOCK_STOP_DIR)/$$test.log; then \
	    failed=$$((failed + 1)); echo "clock-stop-check: run $$test seed $$seed failed"; fi; \
	done; \
	cat $(CLOCK_STOP_DIR)/*.log | awk -v runs=$(words $(CLOCK_STOP_RUNS)) -v failed=$$failed \
	  '/^clock-stop-check counts:/ { for (i = 3; i < NF; i += 2) total[$$i] += $$(i + 1); counted++ } \
	  END { verdict = (failed == 0 && counted == runs) ? "PASS" : "FAIL"; \
	    printf "clock-stop-check %s: %d of %d runs failed, %d gated edges outside their conditions of %d that had to be stopped, %d reset edges missed, %d reset states wrong, %d bench errors\n", \
	      verdict, failed, runs, total["outside"], total["stopped"], total["reset_missed"], total["reset_state_wrong"], total["bench_errors"]; \
	    exit verdict != "PASS" }'

# Each case in tests/cases/clock_stop is a deliberate fault in a copy of the
# RTL, and the check must fail on it by its own counts, not only by the
# bench's. make -j4 runs four cases side by side.
CLOCK_STOP_FAULT_DIR = $(BUILD)/clock_stop_faults
CLOCK_STOP_FAULTS = $(basename $(notdir $(wildcard tests/cases/clock_stop/*.patch)))

clock-stop-faults: $(addprefix clock-stop-fault-,$(CLOCK_STOP_FAULTS))
	@caught=$$(cat $(foreach fault,$(CLOCK_STOP_FAULTS),$(CLOCK_STOP_FAULT_DIR)/$(fault)/result) | grep -c ': caught$$'); \
	  echo "clock-stop-faults: $$caught of $(words $(CLOCK_STOP_FAULTS)) faults caught"; \
	  [ $(words $(CLOCK_STOP_FAULTS)) -gt 0 ] && [ $$caught -eq $(words $(CLOCK_STOP_FAULTS)) ]

clock-stop-fault-%:
	@rm -rf $(CLOCK_STOP_FAULT_DIR)/$* && mkdir -p $(CLOCK_STOP_FAULT_DIR)/$*
	@copy=$(CLOCK_STOP_FAULT_DIR)/$*; fault=tests/cases/clock_stop/$*.patch; \
	  if cp -r rtl $$copy/ && patch -s -p1 -d $$copy < $$fault; then \
	    replace=$$(sed -n "s|^+++ b/|$$copy/|p" $$fault | tr '\n' ' '); \
	    $(MAKE) --no-print-directory clock-stop-check CLOCK_STOP_DIR=$$copy/check CLOCK_STOP_REPLACE="$$replace" \
	      > $$copy/check.out 2>&1; status=$$?; \
	    summary=$$(grep '^clock-stop-check [A-Z]*:' $$copy/check.out); \
	    if [ $$status -ne 0 ] && echo "$$summary" | grep -q '^clock-stop-check FAIL' && \
	       ! echo "$$summary" | grep -q ' 0 gated edges outside .* 0 reset edges missed, 0 reset states wrong,'; \
	    then verdict=caught; else verdict="not caught"; fi; \
	  else summary="the patch does not apply"; verdict="not caught"; fi; \
	  echo "$*: $$summary" > $$copy/result; echo "clock-stop fault $*: $$verdict" >> $$copy/result; cat $$copy/result
.PHONY: clock-stop-check clock-stop-faults

# POWER RATIOS
# Each bench run goes first on the RTL, which gives its power window, then on
# the final netlists of both levels, writing the activity over that window,
# and the power of that activity is reported at SS with the top's functional
# constraints of the grade. Each grade runs its benches at its own period,
# in a folder of its own (POWER_DIR/GRADE/RUN.power).
POWER_DIR = $(BUILD)/power_ratios
POWER_TOP_NETLIST ?= $(BUILD)/bowhead_rse/5_final.v
POWER_TILE_NETLIST ?= $(BUILD)/rse_tile/5_final.v
POWER_TOP_SPEF ?= $(BUILD)/bowhead_rse/5_final.spef
POWER_TILE_SPEF ?= $(BUILD)/rse_tile/5_final.spef
POWER_BENCH = model/rse_model_pkg.sv tb/rse_bench_if.sv tb/rse_bench_pkg.sv tb/bowhead_rse_tb.sv
POWER_MODELS = $(POWER_DIR)/models
POWER_GATE_SOURCES = $(POWER_MODELS)/primitives.v $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,R L SL,$(POWER_MODELS)/cells_$(group)_$(vt).v)) \
  $(POWER_MODELS)/physical.v $(wildcard sim/*.sv) $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) rtl/rse_pkg.sv $(POWER_BENCH)
power_seed_workload = 1
power_seed_idle = 2
power_seed_partial = 3

power-ratios: $(addprefix power-ratios-,$(SIGNOFF_GRADES))

power-ratios-%: $(foreach run,workload idle partial,$(POWER_DIR)/%/$(run).power)
	bash scripts/power_ratios.sh ratios $(POWER_DIR)/$*

# Made through the pattern above, so kept by name.
.PRECIOUS: $(POWER_DIR)/%.power

$(POWER_MODELS)/physical.v:
	bash scripts/power_ratios.sh models $(POWER_MODELS) $(PLATFORM_DIR)

# The stem is GRADE/RUN.
$(POWER_DIR)/%.power: power_grade = $(*D)
$(POWER_DIR)/%.power: power_run = $(*F)
$(POWER_DIR)/%.power: power_period = $(GRADE_PERIOD_NS_$(power_grade))

$(POWER_DIR)/%.power: $(POWER_MODELS)/physical.v FORCE
	@[ -n "$(power_period)" ] && [ -n "$(power_seed_$(power_run))" ] || { echo "power ratios: $@ names no grade and run FAIL"; exit 1; }
	mkdir -p $(POWER_DIR)/$(power_grade)
	$(call simulation_command,bowhead_rse_tb,$(RTL_SOURCES) $(wildcard sim/*.sv) $(POWER_BENCH) +test=$(power_run) +seed=$(power_seed_$(power_run)) +period_ns=$(power_period),1) \
	  > $(POWER_DIR)/$*_rtl.log 2>&1 || { tail -3 $(POWER_DIR)/$*_rtl.log; exit 1; }
	from=$$(sed -n 's/^FIGURE power_from_ns //p' $(POWER_DIR)/$*_rtl.log); \
	  to=$$(sed -n 's/^FIGURE power_to_ns //p' $(POWER_DIR)/$*_rtl.log); \
	  [ -n "$$from" ] && [ -n "$$to" ] || { echo "power ratios: $* gives no power window FAIL"; exit 1; }; \
	  $(call activity_simulation_command,bowhead_rse_tb,$(POWER_GATE_SOURCES) +test=$(power_run) +seed=$(power_seed_$(power_run)) +period_ns=$(power_period),1,$(POWER_DIR)/$*.saif,bowhead_rse_tb.dut,$${from}000,$$((to + 1))000) \
	  > $(POWER_DIR)/$*_gates.log 2>&1 || { tail -3 $(POWER_DIR)/$*_gates.log; exit 1; }
	env PLATFORM_DIR=$(PLATFORM_DIR) POWER_RUN=$(power_run) POWER_ACTIVITY=$(POWER_DIR)/$*.saif POWER_RESULT=$@ \
	  POWER_SDC=constraints/bowhead_rse/$(GRADE_FUNC_$(power_grade)).sdc \
	  TOP_NETLIST=$(POWER_TOP_NETLIST) TILE_NETLIST=$(POWER_TILE_NETLIST) TOP_SPEF=$(POWER_TOP_SPEF) TILE_SPEF=$(POWER_TILE_SPEF) \
	  $(call layout_command,scripts/power_ratios.tcl,$(POWER_DIR)/$*_power.log) > $(POWER_DIR)/$*_power.out 2>&1; \
	  status=$$?; grep '^power' $(POWER_DIR)/$*_power.out || tail -3 $(POWER_DIR)/$*_power.out; exit $$status

# SIGN-OFF OF EVERY LEVEL
# Release 1.4 (make signoff): each level's layout is built once from the
# checkout in BUILD, at the 1.35168 GHz grade, and judged by the sign-off
# command through its configuration of each grade, the tile's two before
# the top's, since the top's levels check reads the tile's run of the same
# grade. The project's own checks then run on the final layouts. Those
# whose figures depend on the clock run at each grade, into folders of
# their own: flat timing in both modes (see FLAT TIMING), the power
# ratios and the tile boundary check (boundary.mk). The others run once,
# since none of them reads a clock period: the layout targets (utilization,
# channels, pins, layers, SLVT and clock-gated shares) and the spare cells
# count cells and shapes of the one layout, the scan shift simulation runs
# the netlists without timing, the reset and clock stop checks step the RTL
# cycle by cycle, and the decap figures add up cells. Every step runs even
# after a failure, and the last line counts them. Releases 1.1 and 1.2 are
# rebuilt by make release-1.2 (release.mk).
SIGNOFF_STEPS = rse_tile-layout $(addsuffix -signoff,$(SIGNOFF_CONFIGS_rse_tile)) \
  bowhead_rse-layout $(addsuffix -signoff,$(SIGNOFF_CONFIGS_bowhead_rse)) \
  rse_tile-final-targets bowhead_rse-final-targets rse_tile-spares bowhead_rse-spares rse_tile-scan-sim bowhead_rse-scan-sim \
  $(foreach grade,$(SIGNOFF_GRADES),flat-timing-$(grade) power-ratios-$(grade) tile-boundary-$(grade)) \
  reset-x-check clock-stop-check decap-added

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed of $(words $(SIGNOFF_STEPS)) steps"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(SIGNOFF_STEPS)) ]

rse_tile-layout: rse_tile-gds rse_tile-views rse_tile-timing
bowhead_rse-layout: bowhead_rse-gds

# SIGNOFF_JOBS sets the command's cores apart from the layout's THREADS;
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=

%-signoff:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The top counts its tiles' cells from the tile's final DEF and reads the
# tile's abstract, both in BUILD.
%-final-targets:
	env LEVEL=$* DEF=$(BUILD)/$*/5_final.def STAGE=final TILE_DEF=$(BUILD)/rse_tile/5_final.def TILE_LEF=$(BUILD)/rse_tile/rse_tile.lef \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/check_layout_targets.tcl
	env LEVEL=$* DEF=$(BUILD)/$*/5_final.def TILE_LEF=$(BUILD)/rse_tile/rse_tile.lef \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/cell_shares.tcl

# The spare cells of the final layout against the placed one: in place and
# fixed, tied, open, out of the spine's mouth, their coverage, their pool
# at each change site against runs/spare_trial.csv, and their kinds.
%-spares:
	env LEVEL=$* DEF=$(BUILD)/$*/5_final.def PLACED_DEF=$(BUILD)/$*/2_place.def BUILD=$(BUILD) \
	  $(OPENROAD) -exit -no_splash -threads 2 scripts/check_spares.tcl
.PHONY: signoff rse_tile-layout bowhead_rse-layout

# HAND-OFF
# The views that chip integration takes, all from the final stage of both
# levels: the top's GDS, its abstract and Liberty per corner, the tile's
# Liberty per corner, the netlists, SPEF and spare cell lists of both levels
# and the constraints of each mode, each standing alone: func of each grade
# (func at 739.8 ps, func_1g23 at 813.8 ps) and shift. The last steps fail
# on a missing or empty view, on a Liberty view without its own corner's
# delays, on a clock period that is not its grade's, and on a spare cell
# list that does not match its level's final DEF.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func func_1g23 shift
# Each mode's clock period, from the specification's limits of its grade.
HANDOFF_PERIODS = func=signoff/bowhead_rse-1g35.limits.toml func_1g23=signoff/bowhead_rse.limits.toml \
  shift=signoff/bowhead_rse.limits.toml
HANDOFF_LEVELS = bowhead_rse rse_tile
HANDOFF_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_FILES = bowhead_rse.gds bowhead_rse.lef $(foreach corner,$(HANDOFF_CORNERS),bowhead_rse_$(corner).lib rse_tile_$(corner).lib) \
  bowhead_rse.v rse_tile.v $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),bowhead_rse_$(mode).sdc) $(foreach level,$(HANDOFF_LEVELS),$(level)_spare_cells.txt) README.txt

handoff: bowhead_rse-gds bowhead_rse-views rse_tile-views handoff-sdc-check
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/bowhead_rse/5_final.gds $(HANDOFF_DIR)/bowhead_rse.gds
	cp $(BUILD)/bowhead_rse/views/bowhead_rse.lef $(BUILD)/bowhead_rse/views/bowhead_rse_*.lib $(HANDOFF_DIR)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/rse_tile/rse_tile_$(corner).lib) $(HANDOFF_DIR)/
	cp $(BUILD)/bowhead_rse/5_final.v $(HANDOFF_DIR)/bowhead_rse.v
	cp $(BUILD)/rse_tile/5_final.v $(HANDOFF_DIR)/rse_tile.v
	cp $(HANDOFF_WORK)/bowhead_rse_*.spef $(HANDOFF_WORK)/rse_tile_*.spef $(HANDOFF_DIR)/
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/bowhead_rse_$(mode).sdc) $(HANDOFF_DIR)/
	$(foreach level,$(HANDOFF_LEVELS),tclsh scripts/spare_cells.tcl $(level) $(BUILD)/$(level)/5_final.def $(HANDOFF_DIR)/$(level)_spare_cells.txt &&) true
	bash scripts/handoff.sh readme $(HANDOFF_DIR) $(HANDOFF_WORK) $(BUILD)/bowhead_rse/views/bowhead_rse_lef.log
	bash scripts/handoff.sh check $(HANDOFF_DIR) $(HANDOFF_FILES)
	bash scripts/handoff.sh periods $(HANDOFF_DIR) $(HANDOFF_PERIODS)
	$(foreach level,$(HANDOFF_LEVELS),$(call view_corners,$(level),$(HANDOFF_DIR)) &&) true
	bash scripts/handoff.sh spares $(HANDOFF_DIR) $(foreach level,$(HANDOFF_LEVELS),$(level)=$(BUILD)/$(level)/5_final.def)

# PARASITICS
# One SPEF for each extraction corner of sign-off, for each level, from its
# final database.
$(HANDOFF_WORK)/%_SS.spef: $(BUILD)/%/5_final.odb flow/common/parasitics.tcl
	mkdir -p $(HANDOFF_WORK)
	env $($*_ENV) VIEW_STAGE=5_final PARASITIC_CORNERS="$(HANDOFF_CORNERS)" PARASITIC_DIR=$(HANDOFF_WORK) \
	  $(call layout_command,flow/common/parasitics.tcl,$(HANDOFF_WORK)/$*_parasitics.log) > /dev/null

# STANDALONE CONSTRAINTS
# The project's constraints are timed on the final top at each mode and
# corner, which resolves the port reference; the generator writes each mode
# with the references in it; the written files are timed again and must give
# the same reference and port slacks. A run is named MODE_CORNER, and a
# mode may hold an underscore (func_1g23).
$(HANDOFF_WORK)/project_%.txt $(HANDOFF_WORK)/handoff_%.txt: THREADS = 1
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode = $(patsubst %_$(call handoff_corner,$(1)),%,$(1))

$(HANDOFF_WORK)/project_%.txt: $(HANDOFF_WORK)/bowhead_rse_SS.spef $(bowhead_rse_SDC_FILES) constraints/bowhead_rse/func_1g23.sdc \
  scripts/handoff_timing.tcl
	$(call handoff_timing,constraints/bowhead_rse/$(call handoff_mode,$*).sdc,$(call handoff_corner,$*),project_$*)

$(HANDOFF_WORK)/bowhead_rse_%.sdc: scripts/handoff_sdc.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/project_%_$(corner).txt)
	tclsh scripts/handoff_sdc.tcl constraints/bowhead_rse/$*.sdc $(HANDOFF_WORK) $@

# The runs of each mode are listed, so that the runs of func never take
# those of func_1g23 for their own.
define handoff_run
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/handoff_$(1)_$(corner).txt): $(HANDOFF_WORK)/handoff_$(1)_%.txt: \
  $(HANDOFF_WORK)/bowhead_rse_$(1).sdc scripts/handoff_timing.tcl
	$$(call handoff_timing,$(HANDOFF_WORK)/bowhead_rse_$(1).sdc,$$*,handoff_$(1)_$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_run,$(mode))))

# $(1) is the SDC, $(2) the corner, $(3) the result's name.
define handoff_timing
	env $(bowhead_rse_ENV) HANDOFF_STAGE=5_final CORNERS=$(2) HANDOFF_SDC=$(1) HANDOFF_SPEF=$(HANDOFF_WORK)/bowhead_rse_$(2).spef \
	  HANDOFF_RESULT=$(HANDOFF_WORK)/$(3).txt $(call layout_command,scripts/handoff_timing.tcl,$(HANDOFF_WORK)/$(3).log) \
	  > $(HANDOFF_WORK)/$(3).out 2>&1 || { tail -3 $(HANDOFF_WORK)/$(3).out; exit 1; }
endef

handoff-sdc-check: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/project_$(run).txt $(HANDOFF_WORK)/handoff_$(run).txt) \
  $(HANDOFF_WORK)/rse_tile_SS.spef
	bash scripts/handoff.sh compare $(HANDOFF_WORK) $(HANDOFF_RUNS)

# The checks above on bad inputs: an empty view, a missing one, constraints
# that read another file, a port budget changed by 1 ps and the 1.2288 GHz
# grade's constraints at the other grade's period.
handoff-bad-inputs:
	env BUILD=$(BUILD) sh tests/cases/handoff_bad_views.sh
.PHONY: handoff handoff-sdc-check handoff-bad-inputs

# NOTCH TEST
# The hand-off abstract in a small chip, placed and routed by OpenROAD; it
# prints what placement makes of the notch and fails unless the router
# reaches the top's pins on the notch edge and on the west edge cleanly.
HANDOFF_NOTCH_DIR = $(BUILD)/checks/handoff_notch

handoff-notch-test: $(BUILD)/bowhead_rse/views/bowhead_rse.lef
	mkdir -p $(HANDOFF_NOTCH_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT=$< NOTCH_WORK=$(HANDOFF_NOTCH_DIR) \
	  $(OPENROAD) -exit -no_splash -threads 2 tests/cases/handoff_notch.tcl > $(HANDOFF_NOTCH_DIR)/notch.log 2>&1; \
	  status=$$?; grep '^notch test' $(HANDOFF_NOTCH_DIR)/notch.log || tail -3 $(HANDOFF_NOTCH_DIR)/notch.log; exit $$status
.PHONY: handoff-notch-test
