# Release 1.5: the 1.5 GHz speed grade, with the scheduler's order mended
#
# The function is release 1.5's, the patched copy that make r15-sources writes, laid out anew in build/r14 from the
# grade's constraints (core_clk at 666.7 ps). Release 1.4 was the same layout of release 1.2's function, at a383900. Outline, pins, grid and spares follow the same scripts as release 1.3,
# with every pin placed where release 1.1's floorplan has it, so the abstract stays release 1.1's.

R14_DIR ?= build/r14
R14_SYNTH_DIR := $(R14_DIR)/synth
R14_LAYOUT_DIR := $(R14_DIR)/layout
R14_VIEWS_DIR := $(R14_DIR)/views
R14_SDC_FUNC := constraints/$(TOP)_1g5_func.sdc
R14_SDC_SHIFT := constraints/$(TOP)_shift.sdc
R14_CLOCK_GATE := ICGx1_ASAP7_75t_L
R14_POWER_WEIGHT := 1
R14_VTS := LVT SLVT RVT
R14_DONT_USE := $(LAYOUT_DONT_USE) *_ASAP7_75t_R ICG*_ASAP7_75t_SL
# No DC clock gates from the clock tree on: the tree builder sized 775 gates of release 1.3 up to the DC cells, whose
# clock pins load the tree above the gates with 5.75 fF each, where ICGx1 to ICGx5 have 2.13 fF
R14_TREE_DONT_USE := ICGx*DC_*
R14_VT_MARGIN_PS := 20
# The recovery's rounds take back the swaps in the fan-in of late paths, not those on their nets
R14_VT_FANIN := 1
R14_HOLD_MARGIN_PS := 8
R14_CTS_CLUSTER := 48 80
# Hold repair with the kit's delay cells besides buffers, port registers of the outputs clocked no more than 3 ps
# before the mean arrival, and spare flip-flops on free-running clock nets
R14_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
R14_PORT_CLOCK_BOUND_PS := 3
R14_SPARE_CLOCK := free
# scan links ordered within six leaf runs by the part of the tree that their ends share
R14_SCAN_ORDER := tree
# Macro clocks fed at least two buffers below the clock port, never from the root buffer's net across the die, and a
# chain of first buffers at most 30 um apart where the nearest free leaf is far: near the north banks most registers
# are gated, and a macro's first buffer stood 86 um from its feed
R14_MACRO_FEED_DEPTH := 2
R14_MACRO_TRUNK_REACH := 30
R14_PORT_REFERENCE := core_clk
R14_PIN_DEF := $(LAYOUT_DIR)/1_floorplan.def

r14_vars = --no-print-directory SYNTH_DIR=$(R14_SYNTH_DIR) RTL='$(R15_RTL)' SDC_FUNC=$(R14_SDC_FUNC) \
	SYNTH_CLOCK_GATE=$(R14_CLOCK_GATE) SYNTH_POWER_WEIGHT=$(R14_POWER_WEIGHT) \
	LAYOUT_DIR=$(R14_LAYOUT_DIR) LAYOUT_NETLIST=$(R14_SYNTH_DIR)/$(TOP).v VIEWS_DIR=$(R14_VIEWS_DIR) \
	LAYOUT_SDC=$(R14_SDC_FUNC) LAYOUT_SHIFT_SDC=$(R14_SDC_SHIFT) \
	LAYOUT_VTS='$(R14_VTS)' LAYOUT_DONT_USE='$(R14_DONT_USE)' LAYOUT_VT_RECOVERY_MARGIN_PS=$(R14_VT_MARGIN_PS) \
	LAYOUT_VT_RECOVERY_FANIN=$(R14_VT_FANIN) \
	LAYOUT_PIN_DEF=$(R14_PIN_DEF) VIEWS_PORT_REFERENCE='$(R14_PORT_REFERENCE)' LAYOUT_CTS_CLUSTER='$(R14_CTS_CLUSTER)' \
	LAYOUT_ECO_HOLD_MARGIN_PS=$(R14_HOLD_MARGIN_PS) LAYOUT_HOLD_CELLS='$(R14_HOLD_CELLS)' \
	LAYOUT_PORT_CLOCK_BOUND_PS=$(R14_PORT_CLOCK_BOUND_PS) LAYOUT_SPARE_CLOCK=$(R14_SPARE_CLOCK) \
	LAYOUT_TREE_DONT_USE='$(R14_TREE_DONT_USE)' LAYOUT_SCAN_ORDER=$(R14_SCAN_ORDER) \
	LAYOUT_MACRO_FEED_DEPTH=$(R14_MACRO_FEED_DEPTH) LAYOUT_MACRO_TRUNK_REACH=$(R14_MACRO_TRUNK_REACH)

.PHONY: r14-synth r14-place r14-cts r14-route r14-layout r14-gds r14-picture

r14-synth: $(R15_SRC)/patched.stamp
	$(MAKE) $(r14_vars) synth

r14-place: r14-synth $(LAYOUT_DIR)/1_floorplan.stamp
	$(MAKE) $(r14_vars) place

r14-cts: r14-synth $(LAYOUT_DIR)/1_floorplan.stamp
	$(MAKE) $(r14_vars) cts

r14-route: r14-synth $(LAYOUT_DIR)/1_floorplan.stamp
	$(MAKE) $(r14_vars) route

r14-layout: r14-synth $(LAYOUT_DIR)/1_floorplan.stamp
	$(MAKE) $(r14_vars) finish

r14-gds: r14-synth $(LAYOUT_DIR)/1_floorplan.stamp
	$(MAKE) $(r14_vars) finish gds
-include r14/checks.mk

r14-picture: r14-layout
	$(MAKE) $(r14_vars) $(R14_LAYOUT_DIR)/6_final.png
	convert $(R14_LAYOUT_DIR)/6_final.png -resize 560x -colors 64 -strip doc/r14_layout.png
