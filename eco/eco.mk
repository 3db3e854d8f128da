# Release 1.2: a metal-only functional change on release 1.1's routed database
#
# The change is a patch to the RTL, the bench and the unit tests (eco/eco1.patch), applied to a copy under
# build/eco1/src; release 1.1's sources stay as they are, so that make still builds release 1.1 bit for bit.
# The patched RTL is synthesized as the reference netlist, and the layout stage rewires spare cells of
# release 1.1's final database in metal (eco/eco1.tcl).

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO).patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_PATCHED := rtl/*.sv tb/*.sv tests/unit/*.sv

.PHONY: eco-sources

# The patched copy, redone when the patch or a patched file changes
$(ECO_DIR)/sources.sha256: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(wildcard $(ECO_PATCHED)) design.json eco/design_json.py,)

$(ECO_SRC)/patched.stamp: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(wildcard $(ECO_PATCHED)) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	python3 eco/design_json.py design.json $(ECO_SRC) $(ECO_DESIGN)
	@touch $@

$(ECO_RTL) $(ECO_DESIGN): $(ECO_SRC)/patched.stamp

eco-sources: $(ECO_SRC)/patched.stamp

-include eco/bench.mk
