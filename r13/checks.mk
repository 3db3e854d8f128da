# Release 1.3's own checks: the netlist checks on its layout against the patched RTL, the layout checks on its final
# files, and its hand-off views. Each runs the project's own target in the release's folders.

R13_SCAN_DIR := $(R13_DIR)/dft/scan
R13_XPROP_DIR := $(R13_DIR)/xprop
R13_EQUIV_DIR = $(shell mkdir -p $(R13_DIR)/equiv && readlink -f $(R13_DIR)/equiv)
r13_check_vars = $(r13_vars) SCAN_DIR=$(R13_SCAN_DIR) XPROP_DIR=$(R13_XPROP_DIR) EQUIV_DIR=$(R13_EQUIV_DIR)

# Spare groups by region: the plan's rule gives release 1.3's placement three more dense cells in the east than
# release 1.1's (13, 38 and 55 groups in run 13.7); each range allows one dense cell more or fewer and a moved centre
R13_SPARE_GROUPS := west_ingress=11-17,middle_band=34-46,east_engines=49-61

# Two bad cases for the proof. One clock gate of synthesis opened for good, so that its registers load every cycle,
# shows that the proof fails: it ends with no answer. The select register of the APB completer cut off from reset
# shows that the check proves a difference and gives an input sequence for it.
R13_EQUIV_BAD_SED := tests/cases/equiv_clock_gate_open.sed
R13_EQUIV_DIFFERS_SED := tests/cases/equiv_select_unreset.sed

R13_CHECKS := r13-floorplan r13-spare-clocks r13-scan-sim r13-xprop r13-xprop-netlist r13-equiv r13-equiv-bad \
	r13-equiv-differs r13-stack r13-vt-mix r13-route-gate r13-check-handoff-sdc r13-check-handoff-reference-spare-bad \
	r13-model-compare r13-check-abstract-route r13-lef

.PHONY: r13-checks r13-views $(R13_CHECKS) r13-equiv-synth r13-equiv-layout

r13-checks: $(R13_CHECKS)

# one tool run at a time, each at THREADS
.NOTPARALLEL: r13-checks r13-equiv

r13-views: r13-gds
	$(MAKE) $(r13_check_vars) views

r13-check-handoff-sdc: r13-views
	$(MAKE) $(r13_check_vars) check-handoff-sdc

# the hand-off SDC writer must refuse a spare flip-flop as core_clk's reference
r13-check-handoff-reference-spare-bad: r13-gds
	$(MAKE) $(r13_check_vars) check-handoff-reference-spare-bad

r13-model-compare: r13-views
	$(MAKE) $(r13_check_vars) model-compare

r13-check-abstract-route: r13-views
	$(MAKE) $(r13_check_vars) check-abstract-route

# The top reads release 1.3 through release 1.1's abstract: the two must be the same file
r13-lef: r13-views
	@test -f $(VIEWS_DIR)/$(TOP).lef || { echo "r13-lef: no $(VIEWS_DIR)/$(TOP).lef: make views first"; exit 1; }
	cmp $(VIEWS_DIR)/$(TOP).lef $(R13_VIEWS_DIR)/$(TOP).lef
	@echo "release 1.3's LEF is byte for byte release 1.1's"

# scan shift through every chain, four-state reset on the patched RTL and on the layout's netlist
r13-scan-sim: r13-layout
	$(MAKE) $(r13_check_vars) scan-sim

r13-xprop: $(ECO_SRC)/patched.stamp
	$(MAKE) $(r13_check_vars) xprop

r13-xprop-netlist: r13-layout
	$(MAKE) $(r13_check_vars) xprop-netlist

# equivalence to the patched RTL, clock gates included
r13-equiv: r13-equiv-synth r13-equiv-layout

r13-equiv-synth: r13-synth
	$(MAKE) $(r13_check_vars) equiv-synth

r13-equiv-layout: r13-layout
	$(MAKE) $(r13_check_vars) equiv-layout

r13-equiv-bad: r13-synth
	$(MAKE) $(r13_check_vars) equiv-bad EQUIV_BAD_SED=$(R13_EQUIV_BAD_SED)

r13-equiv-differs: r13-synth
	$(MAKE) $(r13_check_vars) equiv-differs EQUIV_DIFFERS_SED=$(R13_EQUIV_DIFFERS_SED)

# layout checks on the final files
r13-floorplan: r13-layout
	$(CHECK_PYTHON) scripts/check_floorplan.py --layout $(R13_LAYOUT_DIR) --tech-lef $(LAYOUT_TECH_LEF) --flow flow \
	  --def $(R13_LAYOUT_DIR)/6_final.def --chains $(R13_LAYOUT_DIR)/4_cts_scan_chains.txt \
	  --spare-groups $(R13_SPARE_GROUPS)

r13-spare-clocks: r13-layout
	$(MAKE) $(r13_check_vars) spare-clocks

r13-stack: r13-gds
	$(CHECK_PYTHON) scripts/check_stack_gds.py $(R13_LAYOUT_DIR)/6_final.gds --bands $(R13_LAYOUT_DIR)/bands.txt

r13-vt-mix: r13-layout
	$(CHECK_PYTHON) scripts/check_vt_mix.py $(R13_LAYOUT_DIR)/6_final.def

r13-route-gate: r13-layout
	$(CHECK_PYTHON) scripts/check_route.py --reports $(R13_LAYOUT_DIR)/reports

# Leakage at SS of the standard cells, with the workload's activity: release 1.3 at most half of release 1.2's
R13_LEAKAGE_SHARE := 0.5
R13_POWER_DIR := build/power/r13
ECO_POWER_DIR := build/power/eco1

.PHONY: r13-power eco1-power r13-leakage r13-leakage-bad

r13-power: r13-layout
	$(MAKE) --no-print-directory power-breakdown POWER_LAYOUT=$(R13_LAYOUT_DIR) POWER_RTL_DESIGN=$(ECO_DESIGN) \
	  POWER_OUT=$(R13_POWER_DIR)

eco1-power: eco-layout
	$(MAKE) --no-print-directory power-breakdown POWER_LAYOUT=$(ECO_LAYOUT_DIR) POWER_RTL_DESIGN=$(ECO_DESIGN) \
	  POWER_OUT=$(ECO_POWER_DIR)

r13-leakage: r13-power eco1-power
	python3 scripts/leakage_check.py $(ECO_POWER_DIR)/summary.tsv $(R13_POWER_DIR)/summary.tsv \
	  --max-share $(R13_LEAKAGE_SHARE)

# Release 1.2 judged against itself must fail
r13-leakage-bad: eco1-power
	@if python3 scripts/leakage_check.py $(ECO_POWER_DIR)/summary.tsv $(ECO_POWER_DIR)/summary.tsv \
	  --max-share $(R13_LEAKAGE_SHARE); then echo "the leakage check passed release 1.2 against itself"; exit 1; fi
	@echo "the leakage check failed release 1.2 against itself, as it should"

# Report: each macro's read clock against its read registers (scripts/scripts.mk, macro-read-clocks)
.PHONY: r13-macro-read-clocks
r13-macro-read-clocks: r13-layout
	$(MAKE) $(r13_vars) macro-read-clocks
