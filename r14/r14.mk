# Release 1.4: the 1.5 GHz speed grade of release 1.3
#
# The function is release 1.2's, the patched copy that make eco-sources writes, laid out anew in build/r14 from the
# grade's constraints (core_clk at 666.7 ps). Outline, pins, grid and spares follow the same scripts as release 1.3,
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
R14_VT_MARGIN_PS := 20
R14_HOLD_MARGIN_PS := 8
R14_CTS_CLUSTER := 48 80
R14_PORT_REFERENCE := core_clk
R14_PIN_DEF := $(LAYOUT_DIR)/1_floorplan.def

r14_vars = --no-print-directory SYNTH_DIR=$(R14_SYNTH_DIR) RTL='$(ECO_RTL)' SDC_FUNC=$(R14_SDC_FUNC) \
	SYNTH_CLOCK_GATE=$(R14_CLOCK_GATE) SYNTH_POWER_WEIGHT=$(R14_POWER_WEIGHT) \
	LAYOUT_DIR=$(R14_LAYOUT_DIR) LAYOUT_NETLIST=$(R14_SYNTH_DIR)/$(TOP).v VIEWS_DIR=$(R14_VIEWS_DIR) \
	LAYOUT_SDC=$(R14_SDC_FUNC) LAYOUT_SHIFT_SDC=$(R14_SDC_SHIFT) \
	LAYOUT_VTS='$(R14_VTS)' LAYOUT_DONT_USE='$(R14_DONT_USE)' LAYOUT_VT_RECOVERY_MARGIN_PS=$(R14_VT_MARGIN_PS) \
	LAYOUT_PIN_DEF=$(R14_PIN_DEF) VIEWS_PORT_REFERENCE='$(R14_PORT_REFERENCE)' LAYOUT_CTS_CLUSTER='$(R14_CTS_CLUSTER)' \
	LAYOUT_ECO_HOLD_MARGIN_PS=$(R14_HOLD_MARGIN_PS)

.PHONY: r14-synth r14-place r14-cts r14-route r14-layout r14-gds r14-picture

r14-synth: $(ECO_SRC)/patched.stamp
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
