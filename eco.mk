# RELEASE 1.2: SYMMETRIC TAP SATURATION AS A METAL-ONLY CHANGE
# The RTL, model, bench, flow and constraints of release 1.1 stay as they
# are, so that make rebuilds 1.1's layouts. The release's RTL, model and
# bench changes are eco/release_1_2.patch, applied to a copy of rtl/, model/
# and tb/ under ECO_SRC.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/release_1_2.patch
ECO_COPIED = $(wildcard rtl/*.sv model/*.sv tb/*.sv)

$(ECO_DIR)/stamps/sources.sha256: FORCE
	$(call content_stamp,$@,$(ECO_COPIED) $(ECO_PATCH),)

$(ECO_SRC)/patched: $(ECO_DIR)/stamps/sources.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

eco-sources: $(ECO_SRC)/patched
.PHONY: eco-sources
