# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# SYNTHESIS
# The script reads SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT, THREADS
# and PLATFORM_DIR from the environment.
synthesis_command = $(GATESYN) tools/synth.tcl

# SPARE TRIAL MAPPING
# A small change mapped for area onto the spare gates alone. $(1) is the
# top, $(2) the Liberty files, $(3) a file of the cells not to use, one a
# line, $(4) the netlist and $(5) the source.
spare_trial_synthesis_command = $(GATESYN) --top $(1) $(foreach lib,$(2),--lib $(lib)) $$(sed 's/^/--dont-use /' $(3)) -o $(4) $(5)

# LAYOUT
# $(1) is an OpenROAD Tcl script, $(2) its log.
layout_command = $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)
layout_hooks = PNR_HOOK_PLACE_REPORTS=tools/hooks/place_reports.tcl PNR_HOOK_CLOCK_REPORTS=tools/hooks/clock_reports.tcl \
  PNR_HOOK_ROUTE_REPORTS=tools/hooks/route_reports.tcl PNR_HOOK_ROUTABILITY=tools/hooks/routability.tcl \
  PNR_HOOK_POWER_PRICES=tools/hooks/power_prices.tcl
# The hooks that change a layout, which its stages' stamps count.
layout_stage_hooks = tools/hooks/power_prices.tcl

# SIMULATION
# $(1) is the top module, $(2) the source files, $(3) the seed.
simulation_command = $(POPPY) sim $(2) --top $(1) --seed $(3)

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one folder
# below. $(1) is the top, $(2) the sources, $(3) the netlist, $(4) the
# synthesis stages, $(5) the folder, $(6) the Liberty files. For a netlist
# with stitched chains, $(7) names the scan outputs, which are taken off the
# reference and a copy of the netlist, and $(8) the scan enable, held at 0.
# A cell pin on a scan output (a port buffer) is left unconnected in the copy.
define equivalence_recipe
	rm -rf $(5) && mkdir -p $(5)/inputs
	$(GATESYN) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
	  --findings $(5)/inputs/findings.txt -o $(5)/inputs/reference.v $(2)
	$(if $(7),sed $(foreach port,$(7),-e '/^ *$(port),$$/d' -e '/^ *output .*[] ]$(port);$$/d' -e '/^ *assign $(port)\[/d' -e 's/(\($(port)\(\[[0-9]*\]\)\{0,1\}\))/()/g'),cat) $(3) > $(5)/inputs/netlist.v
	cp -r $(4) $(5)/inputs/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(6),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  $(if $(8),"constants: {$(8): 0}") \
	  "hints: ['inputs/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml
endef

# RTL AGAINST RTL
# Two versions of one level's RTL. Synthesis reads each as far as its
# bit-level gates, before they are optimised (rtl_gates.tcl), and the checker
# runs as for a netlist, in the real folder with its inputs one folder below.
# $(1) is the top, $(2) the golden version's sources, $(3) the candidate's,
# $(4) the folder and $(5) the Liberty files. The job passes when the
# checker's exit status is $(6), 0 (equivalent) unless given, so that a
# damaged candidate can be required to end as 1 (not equivalent).
#
# Register by register: each register paired with its namesake, with every
# pin equal, and every output equal, from any state. A register that no
# output reads is dropped by both reads and is not compared.
define rtl_register_equivalence_recipe
	rm -rf $(4) && mkdir -p $(4)/inputs
	env THREADS=$(THREADS) RTL_LIBERTY="$(5)" RTL_TOP=$(1) RTL_SOURCES="$(2)" RTL_GATES=$(4)/inputs/golden.gates.v \
	  $(GATESYN) tools/rtl_gates.tcl > $(4)/golden.log 2>&1 || { tail -5 $(4)/golden.log; exit 1; }
	env THREADS=$(THREADS) RTL_LIBERTY="$(5)" RTL_TOP=$(1) RTL_SOURCES="$(3)" RTL_GATES=$(4)/inputs/candidate.gates.v \
	  $(GATESYN) tools/rtl_gates.tcl > $(4)/candidate.log 2>&1 || { tail -5 $(4)/candidate.log; exit 1; }
	printf '%s\n' \
	  "input_paths: ['inputs/golden.gates.v', 'inputs/candidate.gates.v']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(5),'$(lib)'))]" \
	  "registers: paired" \
	  "fine_cells: both" \
	  "coarse_cells: false" \
	  "golden_x: free" \
	  "clock: ['clk']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(4)/job.yaml
	cd $$(realpath $(4)) && { $(EQCHECK) --config job.yaml; status=$$?; echo "exit status $$status, $(or $(6),0) required"; test $$status -eq $(or $(6),0); }
endef

# From reset: registers free, both versions held in reset for two ticks of
# clk by input $(7) at level $(8), then every output equal at every tick. The
# golden version is read as the word-level reference, with nothing
# optimised. $(6) is the required exit status, as above.
define rtl_reset_equivalence_recipe
	rm -rf $(4) && mkdir -p $(4)/inputs
	$(GATESYN) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) --findings $(4)/inputs/findings.txt -o $(4)/inputs/reference.v $(2) \
	  > $(4)/golden.log 2>&1 || { tail -5 $(4)/golden.log; exit 1; }
	env THREADS=$(THREADS) RTL_LIBERTY="$(5)" RTL_TOP=$(1) RTL_SOURCES="$(3)" RTL_GATES=$(4)/inputs/candidate.gates.v \
	  $(GATESYN) tools/rtl_gates.tcl > $(4)/candidate.log 2>&1 || { tail -5 $(4)/candidate.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/candidate.gates.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(5),'$(lib)'))]" \
	  "registers: free" \
	  "mode: reset" \
	  "reset: {$(7): $(8)}" \
	  "reset_cycles: 2" \
	  "fine_cells: both" \
	  "coarse_cells: true" \
	  "golden_x: free" \
	  "clock: ['clk']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(4)/job.yaml
	cd $$(realpath $(4)) && { $(EQCHECK) --config job.yaml; status=$$?; echo "exit status $$status, $(or $(6),0) required"; test $$status -eq $(or $(6),0); }
endef

# SCAN SHIFT SIMULATION
# The driver appends "-f FILES --top NAME"; cell timing is left out.
scan_simulation_command = $(POPPY) sim -nospecify --threads $(THREADS) --seed $(SEED)

# PORT ACTIVITY
# A bench run that dumps the signals of its top two scopes as a VCD, cut at
# $(4) ps; the layout's power pricing reads the ports from it. $(1) is the
# top module, $(2) the source files and plusargs, $(3) the seed and $(5) the
# file. The run passes only when it was cut there. The file's date line is
# fixed, so that the same run gives the same content.
port_activity_simulation_command = { $(POPPY) sim --threads 1 -nospecify $(2) --top $(1) --seed $(3) -vcd $(5) --public-depth 2 \
  -timeout $(4) --status $(5).status --status-ended; grep -qx 'timeout [0-9]*' $(5).status && sed -i '1s/^\$$date .*\$$end$$/$$date none $$end/' $(5); }

# SIMULATION WITH ACTIVITY
# A netlist run without timing checks, cut at the end of a window. $(1) is
# the top module, $(2) the source files and plusargs, $(3) the seed, $(4)
# the activity file (SAIF) of instance $(5), written from $(6) to $(7) ps.
# The run passes only when it was cut there.
activity_simulation_command = { $(POPPY) sim --threads 1 -nospecify $(2) --top $(1) --seed $(3) --activity $(4) \
  --activity-scope $(5) --activity-from $(6) -timeout $(7) --status $(4).status --status-ended; \
  grep -qx 'timeout [0-9]*' $(4).status; }
