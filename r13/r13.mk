# Release 1.3: release 1.2's function in a new layout that draws less power
#
# The RTL is release 1.2's, the patched copy that make eco-sources writes, and the flow is the project's own, run
# in build/r13 with the settings below: synthesis gates the clocks of registers that hold their value, and after
# routing the cells with setup slack to spare take RVT masters. Floorplan, grid and spares follow the same scripts as
# release 1.1, and every pin is placed where release 1.1's floorplan has it, so the outline, pins and abstract stay as
# they are.

R13_DIR ?= build/r13
R13_SYNTH_DIR := $(R13_DIR)/synth
R13_LAYOUT_DIR := $(R13_DIR)/layout
R13_VIEWS_DIR := $(R13_DIR)/views
R13_CLOCK_GATE := ICGx1_ASAP7_75t_L
R13_POWER_WEIGHT := 1
R13_VTS := LVT SLVT RVT
R13_DONT_USE := $(LAYOUT_DONT_USE) *_ASAP7_75t_R ICG*_ASAP7_75t_SL
R13_VT_MARGIN_PS := 20
# Sign-off read hold at FF 1.8 ps under the flow's own figure on a scan link (run 14), against a target of 5 ps
R13_HOLD_MARGIN_PS := 8
R13_CTS_CLUSTER := 48 80
# The hand-off SDC counts core_clk's budgets from a port register, never from a spare that a metal fix may take
R13_PORT_REFERENCE := core_clk

# release 1.1's floorplan, whose pins the new layout keeps
R13_PIN_DEF := $(LAYOUT_DIR)/1_floorplan.def

r13_vars = --no-print-directory SYNTH_DIR=$(R13_SYNTH_DIR) RTL='$(ECO_RTL)' SYNTH_CLOCK_GATE=$(R13_CLOCK_GATE) SYNTH_POWER_WEIGHT=$(R13_POWER_WEIGHT) \
	LAYOUT_DIR=$(R13_LAYOUT_DIR) LAYOUT_NETLIST=$(R13_SYNTH_DIR)/$(TOP).v VIEWS_DIR=$(R13_VIEWS_DIR) \
	LAYOUT_VTS='$(R13_VTS)' LAYOUT_DONT_USE='$(R13_DONT_USE)' LAYOUT_VT_RECOVERY_MARGIN_PS=$(R13_VT_MARGIN_PS) \
	LAYOUT_PIN_DEF=$(R13_PIN_DEF) VIEWS_PORT_REFERENCE='$(R13_PORT_REFERENCE)' LAYOUT_CTS_CLUSTER='$(R13_CTS_CLUSTER)' \
	LAYOUT_ECO_HOLD_MARGIN_PS=$(R13_HOLD_MARGIN_PS)

.PHONY: r13-synth r13-place r13-route r13-layout r13-gds

r13-synth: $(ECO_SRC)/patched.stamp
	$(MAKE) $(r13_vars) synth

r13-place: r13-synth $(LAYOUT_DIR)/1_floorplan.stamp
	$(MAKE) $(r13_vars) place

r13-route: r13-synth $(LAYOUT_DIR)/1_floorplan.stamp
	$(MAKE) $(r13_vars) route

r13-layout: r13-synth $(LAYOUT_DIR)/1_floorplan.stamp
	$(MAKE) $(r13_vars) finish

r13-gds: r13-synth $(LAYOUT_DIR)/1_floorplan.stamp
	$(MAKE) $(r13_vars) finish gds
-include r13/checks.mk

# Picture of the routed layout, as release 1.1's (doc/r13_layout.png)
.PHONY: r13-picture
r13-picture: r13-layout
	$(MAKE) $(r13_vars) $(R13_LAYOUT_DIR)/6_final.png
	convert $(R13_LAYOUT_DIR)/6_final.png -resize 560x -colors 64 -strip doc/r13_layout.png
