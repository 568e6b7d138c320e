# EARLIER RELEASES
# Releases 1.1 and 1.2 are rebuilt from a worktree of the commit at which
# release 1.2 was signed off, its whole tree (RTL, model, benches, flow,
# constraints, tools, Makefile), since closing release 1.3 changed the
# constraints and flow settings that 1.1's base build reads. The worktree's
# own make builds release 1.1's layouts, stops unless each final DEF hashes
# to the sum that 1.1 recorded, and makes 1.2's ECO on them; the release
# notes' sums for 1.2 then judge both ECO layouts. The worktree's build
# folder lies beside it, outside this repository's build of release 1.3, so
# that a worktree made anew keeps its stages. The make of the worktree gets
# none of this make's variables but THREADS.
RELEASE_1_2_COMMIT = c87f64c6c73c4672b1a50f92fcd7544fb0cf9099
RELEASE_1_2_DIR ?= build/release_1_2
RELEASE_1_2_TREE = $(RELEASE_1_2_DIR)/tree
RELEASE_1_2_BUILD = $(abspath $(RELEASE_1_2_DIR))/build
RELEASE_1_2_TARGETS ?= rse_tile-eco-layout bowhead_rse-eco-layout

release-1.2:
	bash scripts/release_tree.sh $(RELEASE_1_2_TREE) $(RELEASE_1_2_COMMIT)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_1_2_TREE) BUILD=$(RELEASE_1_2_BUILD) THREADS=$(THREADS) $(RELEASE_1_2_TARGETS)
	$(foreach level,rse_tile bowhead_rse,python3 scripts/check_base.py $(level) $(RELEASE_1_2_BUILD)/eco/$(level)/6_eco.def doc/release_notes.rst 1.2 &&) true
.PHONY: release-1.2

# THE TILE'S PINS
# flow/rse_tile/pins.txt, which the tile's floorplan reads, holds the signal
# pins of release 1.2's final tile DEF; this rebuilds 1.2 and writes it anew.
tile-pin-places: release-1.2
	python3 scripts/pin_places.py $(RELEASE_1_2_DIR)/build/eco/rse_tile/6_eco.def flow/rse_tile/pins.txt
.PHONY: tile-pin-places

# SOURCES AGAINST RELEASE 1.2'S
# Release 1.3 changed no RTL: its rtl/, model/ and tb/ equal the sign-off
# commit's with eco/release_1_2.patch applied. Release 1.4 changes only the
# RTL files that RELEASE_1_4_RTL names, for reasons of the boundary record
# (runs/15_boundary_1_3.rst), release 1.5 those that RELEASE_1_5_RTL
# names, for reasons of its power breakdown (runs/18_power_breakdown_1_4.rst;
# make rse_tile-multiply-equivalence), and release 1.6 the RTL files of
# RELEASE_1_6_RTL and the bench file of RELEASE_1_6_TB, for cfg_tready at
# the fall of rst_n (runs/24_release_1_6.rst). The check fails on any other
# difference, a file added or a file missing, and on a file of those lists
# that no longer differs, so that the lists stay exact.
RELEASE_1_4_RTL = rse_tile.sv
RELEASE_1_5_RTL = rse_tile_multiply.sv
RELEASE_1_6_RTL = bowhead_rse.sv rse_pass_control.sv rse_reset_tree.sv
RELEASE_1_6_TB = rse_bench_pkg.sv
CHANGED_RTL = $(RELEASE_1_4_RTL) $(RELEASE_1_5_RTL) $(RELEASE_1_6_RTL)
CHANGED_TB = $(RELEASE_1_6_TB)

release-1.2-sources:
	rm -rf $(RELEASE_1_2_DIR)/sources && mkdir -p $(RELEASE_1_2_DIR)/sources
	git archive $(RELEASE_1_2_COMMIT) rtl model tb | tar -x -C $(RELEASE_1_2_DIR)/sources
	patch -d $(RELEASE_1_2_DIR)/sources -p1 -s --no-backup-if-mismatch < eco/release_1_2.patch
	diff -r $(RELEASE_1_2_DIR)/sources/model model
	diff -r $(addprefix -x ,$(CHANGED_TB)) $(RELEASE_1_2_DIR)/sources/tb tb
	diff -r $(addprefix -x ,$(CHANGED_RTL)) $(RELEASE_1_2_DIR)/sources/rtl rtl
	$(foreach file,$(CHANGED_TB),! cmp -s $(RELEASE_1_2_DIR)/sources/tb/$(file) tb/$(file) &&) true
	$(foreach file,$(CHANGED_RTL),! cmp -s $(RELEASE_1_2_DIR)/sources/rtl/$(file) rtl/$(file) &&) true
	@echo "release 1.2 sources: model equal to c87f64c's with eco/release_1_2.patch applied, tb but for $(CHANGED_TB), and rtl but for $(CHANGED_RTL) PASS"
.PHONY: release-1.2-sources

# RELEASE 1.2'S TILE BOUNDARY
# The tile boundary check of the 1.2288 GHz grade (boundary.mk) on release
# 1.2's ECO layouts, with the constraints of its sign-off commit from the
# worktree: tile budgets of a fifth of 813.8 ps in func and 2.0 ns in shift,
# the top's func at 813.8 ps. make release-1.2 builds these layouts; this
# target only reads them, never rebuilds them, and stops first unless both
# final DEFs hash to the release notes' sums for 1.2. Release 1.2's budgets
# are not bounded by its top, so the check ends FAIL. Its last line tells a
# FAIL of the budgets (every session measured, the groups judged) from a
# check that could not run (a session without figures, or no verdicts).
RELEASE_1_2_LAYOUTS = $(RELEASE_1_2_DIR)/build/eco
RELEASE_1_2_CONSTRAINTS = $(RELEASE_1_2_TREE)/constraints
RELEASE_1_2_BOUNDARY_DIR = $(RELEASE_1_2_DIR)/tile_boundary
RELEASE_1_2_BOUNDARY_FILES = \
  TOP_ODB=$(RELEASE_1_2_LAYOUTS)/bowhead_rse/6_eco.odb \
  TOP_SPEF=$(RELEASE_1_2_LAYOUTS)/bowhead_rse/6_eco.spef \
  TOP_NETLIST=$(RELEASE_1_2_LAYOUTS)/bowhead_rse/6_eco.v \
  TILE_LIB_SS=$(RELEASE_1_2_LAYOUTS)/rse_tile/views/rse_tile_SS.lib \
  TILE_LIB_FF=$(RELEASE_1_2_LAYOUTS)/rse_tile/views/rse_tile_FF.lib \
  TILE_NETLIST=$(RELEASE_1_2_LAYOUTS)/rse_tile/6_eco.v \
  TILE_SPEF=$(RELEASE_1_2_LAYOUTS)/rse_tile/6_eco.spef \
  TILE_SDC_FUNC=$(RELEASE_1_2_CONSTRAINTS)/rse_tile/func.sdc \
  TOP_SDC_FUNC=$(RELEASE_1_2_CONSTRAINTS)/bowhead_rse/func.sdc \
  TILE_SDC_SHIFT=$(RELEASE_1_2_CONSTRAINTS)/rse_tile/shift.sdc \
  TOP_SDC_SHIFT=$(RELEASE_1_2_CONSTRAINTS)/bowhead_rse/shift.sdc

release-1.2-boundary:
	bash scripts/release_tree.sh $(RELEASE_1_2_TREE) $(RELEASE_1_2_COMMIT)
	@for input in $(RELEASE_1_2_BOUNDARY_FILES); do \
	  test -s $${input#*=} || { echo "release 1.2 boundary: $${input#*=} missing or empty, make release-1.2 builds it FAIL"; exit 1; }; \
	done
	$(foreach level,rse_tile bowhead_rse,python3 scripts/check_base.py $(level) $(RELEASE_1_2_LAYOUTS)/$(level)/6_eco.def doc/release_notes.rst 1.2 &&) true
	rm -rf $(RELEASE_1_2_BOUNDARY_DIR)/1g23
	@$(MAKE) --no-print-directory tile-boundary-1g23 THREADS=2 BOUNDARY_DIR=$(RELEASE_1_2_BOUNDARY_DIR) $(RELEASE_1_2_BOUNDARY_FILES); \
	  status=$$?; results=$(RELEASE_1_2_BOUNDARY_DIR)/1g23; missing=0; \
	  for session in $(TILE_BOUNDARY_SESSIONS); do \
	    if [ "$$(cat $$results/$$session.status 2>/dev/null)" != 0 ] || [ ! -s $$results/$$session.result ]; then missing=$$((missing + 1)); fi; \
	  done; \
	  verdicts=$$(grep -cE '^tile boundary 1g23 (func|shift) [a-z_]+: ' $$results/report.txt 2>/dev/null); \
	  failed=$$(grep -cE '^tile boundary 1g23 (func|shift) [a-z_]+: .* FAIL$$' $$results/report.txt 2>/dev/null); \
	  if [ $$missing -gt 0 ] || [ "$${verdicts:-0}" -eq 0 ] || { [ $$status -ne 0 ] && [ "$${failed:-0}" -eq 0 ]; }; then \
	    echo "release 1.2 boundary: $$missing of $(words $(TILE_BOUNDARY_SESSIONS)) sessions without figures, $${verdicts:-0} group verdicts, status $$status; the check did not run in full FAIL"; exit 1; \
	  elif [ $$failed -gt 0 ]; then \
	    echo "release 1.2 boundary: all $(words $(TILE_BOUNDARY_SESSIONS)) sessions measured, $$failed of $$verdicts groups FAIL on release 1.2's budgets ($$results/report.txt) FAIL"; exit 1; \
	  else \
	    echo "release 1.2 boundary: all $(words $(TILE_BOUNDARY_SESSIONS)) sessions measured, $$verdicts of $$verdicts groups PASS"; \
	  fi
.PHONY: release-1.2-boundary
