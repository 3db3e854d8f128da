# Release 1.4's own checks: the netlist checks on its layout against the patched RTL, the layout checks on its final
# files, its hand-off views, and its power and hold buffers against release 1.2's. Each runs the project's own
# target in the release's folders.

R14_SCAN_DIR := $(R14_DIR)/dft/scan
R14_XPROP_DIR := $(R14_DIR)/xprop
R14_EQUIV_DIR = $(shell mkdir -p $(R14_DIR)/equiv && readlink -f $(R14_DIR)/equiv)
r14_check_vars = $(r14_vars) SCAN_DIR=$(R14_SCAN_DIR) XPROP_DIR=$(R14_XPROP_DIR) EQUIV_DIR=$(R14_EQUIV_DIR)

# Spare groups by region: the plan's rule gives release 1.4's placement 13, 38 and 46 groups (run 17.6), nine dense
# cells fewer in the east than release 1.3's; each range allows as much either side as release 1.3's does
R14_SPARE_GROUPS := west_ingress=11-17,middle_band=34-46,east_engines=40-52

# every spare flip-flop on a free-running leaf of the core clock
R14_SPARE_CLOCKS_ARGS := --free-running

# one clock gate of synthesis opened for good
R14_EQUIV_BAD_SED := tests/cases/equiv_clock_gate_open.sed

# The checks are not declared phony, so that a name here without a rule stops make instead of passing.
R14_CHECKS := r14-floorplan r14-spare-clocks r14-spare-clocks-free-bad r14-scan-sim r14-xprop r14-xprop-netlist \
	r14-equiv r14-equiv-bad r14-stack r14-vt-mix r14-route-gate r14-check-handoff-sdc \
	r14-check-handoff-reference-spare-bad r14-model-compare r14-check-abstract-route r14-lef \
	r14-hold-buffers r14-hold-buffers-bad r14-leakage r14-leakage-bad \
	r14-equiv-differs r14-vt-recovery

.PHONY: r14-checks r14-views r14-equiv-synth r14-equiv-layout r14-power r14-base-clock

r14-checks: $(R14_CHECKS)

# one tool run at a time, each at THREADS
.NOTPARALLEL: r14-checks r14-equiv

r14-views: r14-gds
	$(MAKE) $(r14_check_vars) views

r14-check-handoff-sdc: r14-views
	$(MAKE) $(r14_check_vars) check-handoff-sdc

r14-check-handoff-reference-spare-bad: r14-gds
	$(MAKE) $(r14_check_vars) check-handoff-reference-spare-bad

r14-model-compare: r14-views
	$(MAKE) $(r14_check_vars) model-compare

r14-check-abstract-route: r14-views
	$(MAKE) $(r14_check_vars) check-abstract-route

# The top reads release 1.4 through release 1.1's abstract: the two must be the same file
r14-lef: r14-views
	@test -f $(VIEWS_DIR)/$(TOP).lef || { echo "r14-lef: no $(VIEWS_DIR)/$(TOP).lef: make views first"; exit 1; }
	cmp $(VIEWS_DIR)/$(TOP).lef $(R14_VIEWS_DIR)/$(TOP).lef
	@echo "release 1.4's LEF is byte for byte release 1.1's"

# scan shift and four-state reset
r14-scan-sim: r14-layout
	$(MAKE) $(r14_check_vars) scan-sim

r14-xprop: $(R15_SRC)/patched.stamp
	$(MAKE) $(r14_check_vars) xprop

r14-xprop-netlist: r14-layout
	$(MAKE) $(r14_check_vars) xprop-netlist

# equivalence to the patched RTL, clock gates included
r14-equiv: r14-equiv-synth r14-equiv-layout

r14-equiv-synth: r14-synth
	$(MAKE) $(r14_check_vars) equiv-synth

r14-equiv-layout: r14-layout
	$(MAKE) $(r14_check_vars) equiv-layout

r14-equiv-bad: r14-synth
	$(MAKE) $(r14_check_vars) equiv-bad EQUIV_BAD_SED=$(R14_EQUIV_BAD_SED)

# a register's data input taken straight from a pin, which the proof must show different with a counterexample
R14_EQUIV_DIFFERS_SED := tests/cases/equiv_select_unreset.sed

r14-equiv-differs: r14-synth
	$(MAKE) $(r14_check_vars) equiv-differs EQUIV_DIFFERS_SED=$(R14_EQUIV_DIFFERS_SED)

# layout checks on the final files
r14-floorplan: r14-layout
	$(CHECK_PYTHON) scripts/check_floorplan.py --layout $(R14_LAYOUT_DIR) --tech-lef $(LAYOUT_TECH_LEF) --flow flow \
	  --def $(R14_LAYOUT_DIR)/6_final.def --chains $(R14_LAYOUT_DIR)/4_cts_scan_chains.txt \
	  --spare-groups $(R14_SPARE_GROUPS)

r14-spare-clocks: r14-layout
	$(MAKE) $(r14_check_vars) spare-clocks SPARE_CLOCKS_ARGS='$(R14_SPARE_CLOCKS_ARGS)'

# The free-running rule must refuse release 1.3's layout, whose spare flip-flops mostly sit behind gates
r14-spare-clocks-free-bad: r13-layout
	$(MAKE) $(r14_check_vars) spare-clocks-free-bad SPARE_CLOCKS_GATED_LAYOUT=$(R13_LAYOUT_DIR)

r14-stack: r14-gds
	$(CHECK_PYTHON) scripts/check_stack_gds.py $(R14_LAYOUT_DIR)/6_final.gds --bands $(R14_LAYOUT_DIR)/bands.txt

r14-vt-mix: r14-layout
	$(CHECK_PYTHON) scripts/check_vt_mix.py $(R14_LAYOUT_DIR)/6_final.def

r14-route-gate: r14-layout
	$(CHECK_PYTHON) scripts/check_route.py --reports $(R14_LAYOUT_DIR)/reports

# the Vt recovery ends with the worst setup slack no lower than it started
r14-vt-recovery: r14-layout
	$(MAKE) $(r14_vars) check-vt-recovery

# Hold buffers of the final layout, at most as many as release 1.2 has (release 1.1's cells, changed in metal only)
R14_HOLD_BUFFER_LIMIT := 3851
R14_HOLD_REPORT := $(R14_LAYOUT_DIR)/reports/6_final_hold_buffers.rpt

r14-hold-buffers: r14-layout
	$(MAKE) $(r14_vars) hold-report
	$(CHECK_PYTHON) scripts/hold_buffer_check.py $(R14_HOLD_REPORT) --max $(R14_HOLD_BUFFER_LIMIT)

# The check must fail on release 1.3's report, on a missing report and on one without its total line
HOLD_BUFFERS_BAD_DIR := $(R14_DIR)/hold_buffers_bad

# $(call hold_buffers_refused,CASE,REPORT,REASON)
define hold_buffers_refused
	@$(CHECK_PYTHON) scripts/hold_buffer_check.py $(2) --max $(R14_HOLD_BUFFER_LIMIT) > $(HOLD_BUFFERS_BAD_DIR)/$(1).log 2>&1; \
	status=$$?; cat $(HOLD_BUFFERS_BAD_DIR)/$(1).log; \
	[ $$status -ne 0 ] || { echo "the hold-buffer check passed the $(1) case"; exit 1; }; \
	grep -q '^FAIL hold buffers: .*$(3)' $(HOLD_BUFFERS_BAD_DIR)/$(1).log \
	  || { echo "the hold-buffer check failed the $(1) case for another reason"; exit 1; }
endef

r14-hold-buffers-bad: scripts/hold_buffer_check.py tests/cases/hold_buffers_r13.rpt tests/cases/hold_buffers_no_total.sed
	@mkdir -p $(HOLD_BUFFERS_BAD_DIR)
	@rm -f $(HOLD_BUFFERS_BAD_DIR)/none.rpt
	sed -f tests/cases/hold_buffers_no_total.sed tests/cases/hold_buffers_r13.rpt > $(HOLD_BUFFERS_BAD_DIR)/no_total.rpt
	@! cmp -s tests/cases/hold_buffers_r13.rpt $(HOLD_BUFFERS_BAD_DIR)/no_total.rpt \
	  || { echo "r14-hold-buffers-bad: tests/cases/hold_buffers_no_total.sed changes nothing"; exit 1; }
	$(call hold_buffers_refused,release_1_3,tests/cases/hold_buffers_r13.rpt,7760 in .* over the limit of $(R14_HOLD_BUFFER_LIMIT))
	$(call hold_buffers_refused,missing,$(HOLD_BUFFERS_BAD_DIR)/none.rpt,cannot read)
	$(call hold_buffers_refused,no_total,$(HOLD_BUFFERS_BAD_DIR)/no_total.rpt,has no total line)
	@echo "the hold-buffer check failed release 1.3's count, the missing report and the lost total, as it should"

# Power at the grade's clock: the bench runs at the period of its functional constraints, and the macros draw the
# grade's figures from its limits
R14_POWER_DIR := build/power/r14
R14_POWER_PERIOD = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' $(R14_SDC_FUNC))
R14_POWER_MACRO_MW = $(shell python3 -c 'import tomllib; power = tomllib.load(open("signoff/$(TOP)_1g5.limits.toml", "rb"))["power"]; \
	print(" ".join(f"{name} {mw}" for name, mw in power["macro_mw"].items()))')

r14-power: r14-layout
	@test -n "$(R14_POWER_PERIOD)" || { echo "r14-power: no core_period in $(R14_SDC_FUNC)"; exit 1; }
	$(MAKE) --no-print-directory power-breakdown POWER_LAYOUT=$(R14_LAYOUT_DIR) POWER_RTL_DESIGN=$(R15_DESIGN) \
	  POWER_OUT=$(R14_POWER_DIR) SDC_FUNC=$(R14_SDC_FUNC) POWER_PERIOD=$(R14_POWER_PERIOD) \
	  POWER_MACRO_MW='$(R14_POWER_MACRO_MW)'

# Leakage at SS of the standard cells, with the workload's activity: release 1.4 at most release 1.2's
R14_LEAKAGE_SHARE := 1.0

r14-leakage: r14-power eco1-power
	python3 scripts/leakage_check.py $(ECO_POWER_DIR)/summary.tsv $(R14_POWER_DIR)/summary.tsv \
	  --max-share $(R14_LEAKAGE_SHARE)

# Release 1.2's own summary with every Vt's leakage at SS raised by 1% must fail at the same share
LEAKAGE_BAD_DIR := build/power/leakage_bad

r14-leakage-bad: eco1-power tests/cases/leakage_raised.awk
	@mkdir -p $(LEAKAGE_BAD_DIR)
	awk -f tests/cases/leakage_raised.awk $(ECO_POWER_DIR)/summary.tsv > $(LEAKAGE_BAD_DIR)/summary.tsv
	@! cmp -s $(ECO_POWER_DIR)/summary.tsv $(LEAKAGE_BAD_DIR)/summary.tsv \
	  || { echo "r14-leakage-bad: tests/cases/leakage_raised.awk changes nothing"; exit 1; }
	@python3 scripts/leakage_check.py $(ECO_POWER_DIR)/summary.tsv $(LEAKAGE_BAD_DIR)/summary.tsv \
	  --max-share $(R14_LEAKAGE_SHARE) > $(LEAKAGE_BAD_DIR)/check.log 2>&1; \
	status=$$?; cat $(LEAKAGE_BAD_DIR)/check.log; \
	if [ $$status -eq 0 ]; then echo "the leakage check passed leakage 1% over release 1.2's"; exit 1; fi; \
	grep -q '^FAIL leakage at SS' $(LEAKAGE_BAD_DIR)/check.log \
	  || { echo "the leakage check failed for another reason"; exit 1; }; \
	echo "the leakage check failed leakage 1% over release 1.2's, as it should"

# Release 1.4's layout timed and its power taken at release 1.1's clock, for the integration notes. This is no
# release configuration, and only these checks are run on it.
r14-base-clock: r14-gds
	signoff run signoff/$(TOP)_1g5_base_clock.toml --only slack,power -j 4 --out build/signoff/r14_base_clock

# Report: each macro's read clock against its read registers (scripts/scripts.mk, macro-read-clocks)
.PHONY: r14-macro-read-clocks
r14-macro-read-clocks: r14-layout
	$(MAKE) $(r14_vars) macro-read-clocks
