# The derivative's own checks, each the project's target run in the derivative's folders

E2_SCAN_DIR := $(E2_DIR)/dft/scan
E2_XPROP_DIR := $(E2_DIR)/xprop
E2_EQUIV_DIR = $(shell mkdir -p $(E2_DIR)/equiv && readlink -f $(E2_DIR)/equiv)
e2_check_vars = $(e2_vars) SCAN_DIR=$(E2_SCAN_DIR) XPROP_DIR=$(E2_XPROP_DIR) EQUIV_DIR=$(E2_EQUIV_DIR)

# Spare groups by region: on the derivative's outline the plan's rule places 6, 32 and 35 groups (the placement
# stage's spares.txt, counted in the regions of its floorplan.txt), with no dense cell in the west strip. Each range
# allows as much either side as release 1.1's does.
E2_SPARE_GROUPS := west_ingress=4-10,middle_band=28-40,east_engines=29-41

# every spare flip-flop on a free-running leaf of the core clock
E2_SPARE_CLOCKS_ARGS := --free-running

# one clock gate of synthesis opened for good
E2_EQUIV_BAD_SED := tests/cases/equiv_clock_gate_open.sed

# a register's data input taken straight from a pin, which the proof must show different with a counterexample
E2_EQUIV_DIFFERS_SED := tests/cases/equiv_select_unreset.sed

# The checks are not declared phony, so that a name here without a rule stops make instead of passing.
E2_CHECKS := e2-check-floorplan e2-check-floorplan-bad e2-spare-clocks e2-scan-sim e2-xprop e2-xprop-netlist \
	e2-equiv e2-equiv-bad e2-equiv-differs e2-stack e2-vt-mix e2-route-gate e2-vt-recovery \
	e2-bench-fault-engine-stall e2-bench-fault-engine-stall-backlog e2-bench-fault-fixed-priority \
	e2-bench-fault-round-robin e2-bench-fault-frame-gap e2-bench-bad-air-delays e2-bench-bad-sequence-wrap

.PHONY: e2-checks e2-equiv-synth e2-equiv-layout e2-hold-report e2-power

e2-checks: $(E2_CHECKS) $(E2_VIEW_CHECKS)

# one tool run at a time, each at THREADS
.NOTPARALLEL: e2-checks e2-equiv

# scan shift and four-state reset
e2-scan-sim: e2-layout
	$(MAKE) $(e2_check_vars) scan-sim

e2-xprop: $(E2_SRC)/patched.stamp
	$(MAKE) $(e2_check_vars) xprop

e2-xprop-netlist: e2-layout
	$(MAKE) $(e2_check_vars) xprop-netlist

# equivalence to the two-engine RTL, clock gates included
e2-equiv: e2-equiv-synth e2-equiv-layout

e2-equiv-synth: e2-synth
	$(MAKE) $(e2_check_vars) equiv-synth

e2-equiv-layout: e2-layout
	$(MAKE) $(e2_check_vars) equiv-layout

e2-equiv-bad: e2-synth
	$(MAKE) $(e2_check_vars) equiv-bad EQUIV_BAD_SED=$(E2_EQUIV_BAD_SED)

e2-equiv-differs: e2-synth
	$(MAKE) $(e2_check_vars) equiv-differs EQUIV_DIFFERS_SED=$(E2_EQUIV_DIFFERS_SED)

# the frozen die, bands and feed points
E2_OUTLINE := e2/outline.txt

# layout checks on the final files
e2-check-floorplan: e2-layout
	$(CHECK_PYTHON) scripts/check_floorplan.py --layout $(E2_LAYOUT_DIR) --tech-lef $(LAYOUT_TECH_LEF) --flow flow \
	  --def $(E2_LAYOUT_DIR)/6_final.def --chains $(E2_LAYOUT_DIR)/4_cts_scan_chains.txt \
	  --spare-groups $(E2_SPARE_GROUPS) --outline $(E2_OUTLINE)

# A copy of the placed design with an ingress pin on the east edge, a pin of carrier 3 among carrier 2's and the ACM
# macro turned, against a copy of the frozen outline with one band moved. The four rules must pass on the placed
# design with the frozen outline and fail on the copies, so that each failure is the spoiling's.
E2_FLOORPLAN_BAD_DIR := $(E2_LAYOUT_DIR)/floorplan_bad
E2_FLOORPLAN_SPOILED := 'pin sides and layers' 'macro orientations N or MY only' \
	"each carrier's pins in a span that no other carrier's pins enter" 'die, M7 bands and feed points as frozen'
e2_check_placed = $(CHECK_PYTHON) scripts/check_floorplan.py --layout $(E2_LAYOUT_DIR) --tech-lef $(LAYOUT_TECH_LEF) \
	--flow flow --spare-groups $(E2_SPARE_GROUPS)

e2-check-floorplan-bad: e2-place tests/cases/floorplan_spoiled.py tests/cases/outline_band_moved.sed
	@mkdir -p $(E2_FLOORPLAN_BAD_DIR)
	$(CHECK_PYTHON) tests/cases/floorplan_spoiled.py $(E2_LAYOUT_DIR)/3_place.def $(E2_FLOORPLAN_BAD_DIR)/3_place.def
	sed -f tests/cases/outline_band_moved.sed $(E2_OUTLINE) > $(E2_FLOORPLAN_BAD_DIR)/outline.txt
	@! cmp -s $(E2_OUTLINE) $(E2_FLOORPLAN_BAD_DIR)/outline.txt \
	  || { echo "e2-check-floorplan-bad: tests/cases/outline_band_moved.sed changes nothing"; exit 1; }
	@$(e2_check_placed) --outline $(E2_OUTLINE) > $(E2_FLOORPLAN_BAD_DIR)/placed.log; \
	$(e2_check_placed) --def $(E2_FLOORPLAN_BAD_DIR)/3_place.def --outline $(E2_FLOORPLAN_BAD_DIR)/outline.txt \
	  > $(E2_FLOORPLAN_BAD_DIR)/spoiled.log; \
	status=$$?; grep '^FAIL' $(E2_FLOORPLAN_BAD_DIR)/spoiled.log; rm -f $(E2_FLOORPLAN_BAD_DIR)/3_place.def; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed the spoiled floorplan"; exit 1; fi; \
	for check in $(E2_FLOORPLAN_SPOILED); do \
	  grep -q "^PASS  $$check" $(E2_FLOORPLAN_BAD_DIR)/placed.log \
	    || { echo "the floorplan check '$$check' does not pass on the placed design"; exit 1; }; \
	  grep -q "^FAIL  $$check" $(E2_FLOORPLAN_BAD_DIR)/spoiled.log \
	    || { echo "the floorplan check '$$check' passed the spoiled floorplan"; exit 1; }; \
	done; echo "check_floorplan failed the moved pins, the turned macro and the moved band, as it should"

e2-spare-clocks: e2-layout
	$(MAKE) $(e2_check_vars) spare-clocks SPARE_CLOCKS_ARGS='$(E2_SPARE_CLOCKS_ARGS)'

e2-stack: e2-gds
	$(CHECK_PYTHON) scripts/check_stack_gds.py $(E2_LAYOUT_DIR)/6_final.gds --bands $(E2_LAYOUT_DIR)/bands.txt

e2-vt-mix: e2-layout
	$(CHECK_PYTHON) scripts/check_vt_mix.py $(E2_LAYOUT_DIR)/6_final.def

e2-route-gate: e2-layout
	$(CHECK_PYTHON) scripts/check_route.py --reports $(E2_LAYOUT_DIR)/reports --design $(TOP)_e2

# the Vt recovery ends with the worst setup slack no lower than it started
e2-vt-recovery: e2-layout
	$(MAKE) $(e2_vars) check-vt-recovery

# hold cells on the final layout by class (a report, not a check: the derivative has no count of its own to meet)
e2-hold-report: e2-layout
	$(MAKE) $(e2_vars) hold-report

# Power at TT by our breakdown, on the workload run's activity as in the sign-off configuration
E2_POWER_DIR := build/power/e2

e2-power: e2-layout
	$(MAKE) --no-print-directory power-breakdown POWER_LAYOUT=$(E2_LAYOUT_DIR) POWER_RTL_DESIGN=$(E2_DESIGN) \
	  POWER_OUT=$(E2_POWER_DIR)

# Bench runs on planted faults
#
# The runs whose judgment follows the engine count must each fail at two engines on a fault of their own, planted by
# tests/cases/CASE.sed in a copy of the derivative's sources. The same runs pass on the derivative as it is, in the
# sign-off command's bench. For core_reset the case edits the bench, because what its air delays must bring about is
# a condition on the run itself.
E2_FAULT_DIR := $(E2_DIR)/faults

# $(call e2_bench_fault,CASE,TEST,MESSAGE[,PLUSARGS])
define e2_bench_fault
	@rm -rf $(E2_FAULT_DIR)/$@ && mkdir -p $(E2_FAULT_DIR)/$@
	@cp -r $(E2_SRC)/rtl $(E2_SRC)/tb $(E2_FAULT_DIR)/$@/
	@changed=0; \
	for file in $(addprefix $(E2_FAULT_DIR)/$@/,$(RTL) $(BENCH_TB)); do \
	  sed -f tests/cases/$(1).sed $$file > $$file.new || exit 1; \
	  cmp -s $$file $$file.new || changed=1; \
	  mv $$file.new $$file; \
	done; \
	[ $$changed -eq 1 ] || { echo "$@: tests/cases/$(1).sed no longer changes the sources"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(E2_FAULT_DIR)/$@/obj -o ../$(BENCH_TOP) \
	  $(BENCH_MODELS) $(addprefix $(E2_FAULT_DIR)/$@/,$(RTL) $(BENCH_TB)) \
	  > $(E2_FAULT_DIR)/$@/build.log 2>&1 || { tail -20 $(E2_FAULT_DIR)/$@/build.log; exit 1; }
	@./$(E2_FAULT_DIR)/$@/$(BENCH_TOP) +test=$(2) $(4) +period_ns=$(BENCH_PERIOD) > $(E2_FAULT_DIR)/$@/$(2).log 2>&1; \
	if grep -q '$(3)' $(E2_FAULT_DIR)/$@/$(2).log && ! grep -q '^BENCH PASS' $(E2_FAULT_DIR)/$@/$(2).log; then \
	  echo "$(2) failed on tests/cases/$(1).sed, as it should: $$(grep -m1 '$(3)' $(E2_FAULT_DIR)/$@/$(2).log)"; \
	else echo "$(2) did not fail on tests/cases/$(1).sed with '$(3)'"; exit 1; fi
endef

E2_FAULT_INPUTS := $(E2_SRC)/patched.stamp $(BENCH_MODELS)

# Engine 0 sends nothing in one cycle of four, so the two engines carry 14 bytes a cycle each on a backlog.
E2_STALL_WORKLOAD := ERROR: engines on a backlog
E2_STALL_BACKLOG := ERROR: all engines on 9,216-byte packets in 2,048-beat frames

e2-bench-fault-engine-stall: $(E2_FAULT_INPUTS) tests/cases/engine_stall.sed
	$(call e2_bench_fault,engine_stall,workload,$(E2_STALL_WORKLOAD))

e2-bench-fault-engine-stall-backlog: $(E2_FAULT_INPUTS) tests/cases/engine_stall.sed
	$(call e2_bench_fault,engine_stall,backlog,$(E2_STALL_BACKLOG))

# The scheduler serves the lowest pending carrier first. Within the engines' rate every carrier still gets its pace,
# and the over-subscribed part of paced shows that the high carriers starve.
e2-bench-fault-fixed-priority: $(E2_FAULT_INPUTS) tests/cases/scheduler_fixed_priority.sed
	$(call e2_bench_fault,scheduler_fixed_priority,paced,ERROR: over-subscribed: carrier)

# The scheduler serves the carriers in turn from the one after the last served, whatever the order of the requests,
# so the frames of the directed requests in paced start out of their order.
e2-bench-fault-round-robin: $(E2_FAULT_INPUTS) tests/cases/scheduler_round_robin.sed
	$(call e2_bench_fault,scheduler_round_robin,paced,ERROR: request order: carrier)

# A cycle lost after every frame costs under 2 % of the engines' beats in the over-subscribed part of paced.
e2-bench-fault-frame-gap: $(E2_FAULT_INPUTS) tests/cases/engine_frame_gap.sed
	$(call e2_bench_fault,engine_frame_gap,paced,ERROR: over-subscribed: 2 engines send)

# With the five-engine air delays the new epoch at two engines opens after most carriers' old frames have arrived.
e2-bench-bad-air-delays: $(E2_FAULT_INPUTS) tests/cases/bench_air_delays_unstretched.sed
	$(call e2_bench_fault,bench_air_delays_unstretched,core_reset,old frames arrived after the reset on)

# Without the 50 more fragments before the last reset, seed 9 (also 25 and 28) has no old fragment whose number the
# new epoch has reached.
e2-bench-bad-sequence-wrap: $(E2_FAULT_INPUTS) tests/cases/bench_sequence_wrap_short.sed
	$(call e2_bench_fault,bench_sequence_wrap_short,core_reset,no old fragment arrived with a number,+seed=9)

# Reports of run 19: the ingress ports' hold need, and setup at SS with the macro feeds by distance against by
# arrival on the same placement (the distance layout is built in its own folder)
E2_DISTANCE_DIR := build/e2_distance

.PHONY: e2-ingress-hold e2-setup-clocks e2-feed-setup
e2-ingress-hold: e2-layout
	$(MAKE) $(e2_vars) ingress-hold

e2-setup-clocks: e2-layout
	$(MAKE) $(e2_vars) setup-clocks SETUP_CLOCKS_STAGE=4_cts
	$(MAKE) $(e2_vars) setup-clocks SETUP_CLOCKS_STAGE=6_final

e2-feed-setup: e2-setup-clocks
	$(MAKE) --no-print-directory E2_DIR=$(E2_DISTANCE_DIR) E2_MACRO_FEED= e2-setup-clocks
	$(foreach stage,4_cts 6_final,$(CHECK_PYTHON) scripts/setup_compare.py \
	  $(E2_DISTANCE_DIR)/layout/reports/$(stage)_setup_clocks.tsv $(E2_LAYOUT_DIR)/reports/$(stage)_setup_clocks.tsv;)

# Hand-off views, written from the final layout into build/e2/views, and the checks that hold them to it: the
# hand-off SDC against the project's constraints with a port register as the core clock's reference, the timing
# model against the layout's own timing, and the abstract with the derivative's six bands and a corridor to every
# pin, routed in a scratch top; each with its bad case.
E2_VIEW_CHECKS := e2-check-handoff-sdc e2-check-handoff-sdc-bad e2-model-compare e2-model-compare-bad \
	e2-check-abstract-bad e2-check-abstract-route e2-check-abstract-route-bad

# named here, since the list above is still empty where e2-checks is first named
e2-checks: $(E2_VIEW_CHECKS)

.PHONY: e2-views
e2-views: e2-gds
	$(MAKE) $(e2_check_vars) views

e2-check-handoff-sdc e2-check-handoff-sdc-bad e2-model-compare e2-model-compare-bad e2-check-abstract-bad \
  e2-check-abstract-route e2-check-abstract-route-bad: e2-views
	$(MAKE) $(e2_check_vars) $(patsubst e2-%,%,$@)
