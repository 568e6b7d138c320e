# LAYOUT TARGETS
# Floorplan, pin, macro, channel, scan and layer targets of a placed level,
# then its SLVT share and the share of flops behind clock gates.
%-targets: $(BUILD)/%/2_place.odb
	env LEVEL=$* DEF=$(BUILD)/$*/2_place.def STAGE=place $(OPENROAD) -exit -no_splash -threads 2 scripts/check_layout_targets.tcl
	env LEVEL=$* DEF=$(BUILD)/$*/2_place.def $(OPENROAD) -exit -no_splash -threads 2 scripts/cell_shares.tcl

check-faults:
	bash tests/faults/run.sh

# LANDING CHECKS
ci:
	bash scripts/ci.sh
.PHONY: ci check-faults
