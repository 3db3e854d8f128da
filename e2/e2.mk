# Two-engine derivative nardoo_mcb_e2
#
# Release 2.1: release 1.5's function at ENGINES=2 for a lower-rate product, on its own outline. The sources are the
# patched copy of release 1.5 (make r15-sources) with the top's engine count set to two by e2/engines.patch, so that the
# sign-off command's bench, which overrides no parameter, builds two engines, and no file under rtl/ changes. Synthesis
# takes release 1.3's clock gating at the base clock, and the layout the 1.5 GHz grade's methods on the derivative's own
# floorplan. Release 2.0 was the same layout of release 1.2's function, at a383900.

E2_DIR ?= build/e2
E2_SRC := $(E2_DIR)/src
E2_PATCH := e2/engines.patch
E2_DESIGN := $(E2_DIR)/design.json
E2_RTL := $(addprefix $(E2_SRC)/,$(RTL))
E2_ENGINES := 2
E2_SYNTH_DIR := $(E2_DIR)/synth
E2_LAYOUT_DIR := $(E2_DIR)/layout
E2_VIEWS_DIR := $(E2_DIR)/views

.PHONY: e2-sources e2-synth

# release 1.5's stamp is read here, so it is made first
$(E2_DIR)/sources.sha256: $(R15_DIR)/sources.sha256 FORCE
	$(call stamp,$@,$(E2_PATCH) $(R15_DIR)/sources.sha256 design.json eco/design_json.py,)

$(E2_SRC)/patched.stamp: $(E2_DIR)/sources.sha256 $(R15_SRC)/patched.stamp
	rm -rf $(E2_SRC) && mkdir -p $(E2_SRC)
	cp -r $(R15_SRC)/rtl $(R15_SRC)/tb $(R15_SRC)/tests $(E2_SRC)/
	patch -d $(E2_SRC) -p1 --no-backup-if-mismatch -s < $(E2_PATCH)
	python3 eco/design_json.py design.json $(E2_SRC) $(E2_DESIGN)
	@touch $@

$(E2_RTL) $(E2_DESIGN): $(E2_SRC)/patched.stamp

e2-sources: $(E2_SRC)/patched.stamp

E2_CLOCK_GATE := ICGx1_ASAP7_75t_L
E2_POWER_WEIGHT := 1

e2_synth_vars = --no-print-directory ENGINES=$(E2_ENGINES) SYNTH_DIR=$(E2_SYNTH_DIR) RTL='$(E2_RTL)' \
	SYNTH_CLOCK_GATE=$(E2_CLOCK_GATE) SYNTH_POWER_WEIGHT=$(E2_POWER_WEIGHT)

e2-synth: $(E2_SRC)/patched.stamp
	$(MAKE) $(e2_synth_vars) synth

# Layout
#
# The outline is sized from the derivative's netlist (doc/plan.rst, Two-engine derivative): 8,120.9 um2 of cells with
# scan flip-flops and 4,845.5 um2 of macros over a core of 175.716 x 131.760 um give 56.0%, and the 2.16 um margin
# puts the die at 180.036 x 136.080 um. Pins are placed anew on this outline by the same rules as the five-engine
# part's.
E2_DIE := 180.036 136.080
E2_SDC_FUNC := constraints/$(TOP)_func.sdc
E2_SDC_SHIFT := constraints/$(TOP)_shift.sdc
E2_VTS := LVT SLVT RVT
E2_DONT_USE := $(LAYOUT_DONT_USE) *_ASAP7_75t_R ICG*_ASAP7_75t_SL
E2_TREE_DONT_USE := ICGx*DC_*
E2_VT_MARGIN_PS := 20
E2_VT_FANIN := 1
# each corner's worst setup held to its own start at the end of the Vt recovery
E2_VT_CORNERS := each
E2_HOLD_MARGIN_PS := 8
E2_CTS_CLUSTER := 48 80
E2_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
E2_PORT_CLOCK_BOUND_PS := 3
E2_SPARE_CLOCK := free
E2_SCAN_ORDER := tree
E2_MACRO_FEED_DEPTH := 2
E2_MACRO_TRUNK_REACH := 30
# each macro's clock fed by arrival, about 40 ps before its read registers at FF, where release 1.4 takes the nearest
# leaf's feed
E2_MACRO_FEED := arrival
E2_PORT_REFERENCE := core_clk

e2_vars = $(e2_synth_vars) SDC_FUNC=$(E2_SDC_FUNC) \
	LAYOUT_DIR=$(E2_LAYOUT_DIR) LAYOUT_NETLIST=$(E2_SYNTH_DIR)/$(TOP).v VIEWS_DIR=$(E2_VIEWS_DIR) \
	LAYOUT_SDC=$(E2_SDC_FUNC) LAYOUT_SHIFT_SDC=$(E2_SDC_SHIFT) LAYOUT_DIE='$(E2_DIE)' \
	LAYOUT_VTS='$(E2_VTS)' LAYOUT_DONT_USE='$(E2_DONT_USE)' LAYOUT_VT_RECOVERY_MARGIN_PS=$(E2_VT_MARGIN_PS) \
	LAYOUT_VT_RECOVERY_FANIN=$(E2_VT_FANIN) LAYOUT_VT_RECOVERY_CORNERS=$(E2_VT_CORNERS) \
	VIEWS_PORT_REFERENCE='$(E2_PORT_REFERENCE)' LAYOUT_CTS_CLUSTER='$(E2_CTS_CLUSTER)' \
	LAYOUT_ECO_HOLD_MARGIN_PS=$(E2_HOLD_MARGIN_PS) LAYOUT_HOLD_CELLS='$(E2_HOLD_CELLS)' \
	LAYOUT_PORT_CLOCK_BOUND_PS=$(E2_PORT_CLOCK_BOUND_PS) LAYOUT_SPARE_CLOCK=$(E2_SPARE_CLOCK) \
	LAYOUT_TREE_DONT_USE='$(E2_TREE_DONT_USE)' LAYOUT_SCAN_ORDER=$(E2_SCAN_ORDER) \
	LAYOUT_MACRO_FEED_DEPTH=$(E2_MACRO_FEED_DEPTH) LAYOUT_MACRO_TRUNK_REACH=$(E2_MACRO_TRUNK_REACH) \
	LAYOUT_MACRO_FEED=$(E2_MACRO_FEED)

-include e2/checks.mk

.PHONY: e2-floorplan e2-place e2-cts e2-route e2-layout e2-gds e2-picture

e2-floorplan: e2-synth
	$(MAKE) $(e2_vars) floorplan

e2-place: e2-synth
	$(MAKE) $(e2_vars) place

e2-cts: e2-synth
	$(MAKE) $(e2_vars) cts

e2-route: e2-synth
	$(MAKE) $(e2_vars) route

e2-layout: e2-synth
	$(MAKE) $(e2_vars) finish

e2-gds: e2-synth
	$(MAKE) $(e2_vars) finish gds

e2-picture: e2-layout
	$(MAKE) $(e2_vars) $(E2_LAYOUT_DIR)/6_final.png
	convert $(E2_LAYOUT_DIR)/6_final.png -resize 560x -colors 64 -strip doc/e2_layout.png
