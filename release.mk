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

# RELEASE 1.3'S SOURCES AGAINST RELEASE 1.2'S
# Release 1.3 changes no RTL: its rtl/, model/ and tb/ must equal the sign-off
# commit's with eco/release_1_2.patch applied, file for file, and the check
# fails on any difference, a file added or a file missing.
release-1.2-sources:
	rm -rf $(RELEASE_1_2_DIR)/sources && mkdir -p $(RELEASE_1_2_DIR)/sources
	git archive $(RELEASE_1_2_COMMIT) rtl model tb | tar -x -C $(RELEASE_1_2_DIR)/sources
	patch -d $(RELEASE_1_2_DIR)/sources -p1 -s --no-backup-if-mismatch < eco/release_1_2.patch
	diff -r $(RELEASE_1_2_DIR)/sources/rtl rtl && diff -r $(RELEASE_1_2_DIR)/sources/model model && diff -r $(RELEASE_1_2_DIR)/sources/tb tb
	@echo "release 1.2 sources: rtl, model and tb equal c87f64c's with eco/release_1_2.patch applied PASS"
.PHONY: release-1.2-sources
