# Power breakdown of a routed layout at TT, from the activity of the bench's
# workload and idle_fill runs on the layout's own netlist

include tools/power.mk

POWER_LAYOUT ?= build/eco1/layout
POWER_RTL_DESIGN ?= build/eco1/design.json
POWER_OUT ?= build/power/$(notdir $(patsubst %/,%,$(dir $(POWER_LAYOUT))))
POWER_CPUS ?=
POWER_SEED := 1
POWER_SCOPE := power_activity_tb/bench/dut

power_json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(POWER_RTL_DESIGN))
POWER_BENCH = $(call power_json," ".join(d["bench"]["files"]))
POWER_PERIOD = $(call power_json,d["clocks"][0]["period_ns"])
power_pin = $(if $(POWER_CPUS),taskset -c $(POWER_CPUS))

# The bench has no run without traffic. idle_fill, which sends idle fill on
# carriers 0 and 1 and then 192 isolated packets, is the nearest to idle.
POWER_IDLE_NOTE := The bench has no run without traffic. This run is idle_fill, the nearest to idle: idle fill frames \
on carriers 0 and 1, then 192 isolated packets.

# Timing views at TT and SS, the flow's with the RVT cells added
power_rvt_libs = $(LAYOUT_LIB_DIR)/asap7sc7p5t_AO_RVT_$(1)_nldm_211120.lib.gz \
	$(LAYOUT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
	$(LAYOUT_LIB_DIR)/asap7sc7p5t_OA_RVT_$(1)_nldm_211120.lib.gz \
	$(LAYOUT_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_$(1)_nldm_211120.lib.gz \
	$(LAYOUT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
# The macros' views are those without the kit's placeholder power tables (make tech), and each macro draws the
# specification's figure: 1.2 mW a buffer macro, 0.8 mW the ACM table.
power_macro_views = $(patsubst $(LAYOUT_LIB_DIR)/fake%.lib,build/tech/macro_views/fake%.lib,$(1))
POWER_LIBS_TYPICAL := $(call power_macro_views,$(LAYOUT_LIBS_TYPICAL)) $(call power_rvt_libs,TT)
POWER_LIBS_SLOW := $(call power_macro_views,$(LAYOUT_LIBS_SLOW)) $(call power_rvt_libs,SS)
POWER_MACRO_MW := fakeregfile_128x64 1.2 fakeram7_256x32 0.8

# $(call power_report,RUNS,OUT_DIR,LOG)
power_report = POWER_DB=$(POWER_LAYOUT)/6_final.odb POWER_SPEF=$(POWER_LAYOUT)/6_final.spef POWER_SDC=$(SDC_FUNC) \
	POWER_RUNS='$(1)' POWER_OUT=$(2) POWER_NOTE_idle='$(POWER_IDLE_NOTE)' POWER_MACRO_MW='$(POWER_MACRO_MW)' LAYOUT_THREADS=$(THREADS) \
	LIBS_TYPICAL='$(strip $(POWER_LIBS_TYPICAL))' LIBS_SLOW='$(strip $(POWER_LIBS_SLOW))' \
	$(power_pin) $(LAYOUT) -exit scripts/power.tcl > $(3) 2>&1

.PHONY: power-breakdown power-breakdown-bad power-breakdown-clock-bad
.PRECIOUS: $(POWER_OUT)/%.saif

# cell models from the SS Liberty files, as the scan simulation has them
build/power/cells.v: $(CHECK_MODEL_LIBS) checks/clock_gate_models.awk tools/checks.mk
	@mkdir -p $(@D)
	@$(call cell_models,$@.new,$(CHECK_MODEL_LIBS),$(@D)/cells.log) || { tail -20 $(@D)/cells.log; exit 1; }
	@awk -f checks/clock_gate_models.awk $(CHECK_SEQ_LIBS) >> $@.new
	@mv $@.new $@

$(POWER_OUT)/netlist.v: $(POWER_LAYOUT)/6_final.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $<: $@"
	@$(call layout_netlist,$<,$@,,$(@D)/netlist.log) || { tail -20 $(@D)/netlist.log; exit 1; }

# The bench's files are taken by content, because the files of a change's
# design are made by that change's own targets, which this one must not start.
$(POWER_OUT)/bench.sha256: FORCE
	$(call stamp,$@,$(POWER_RTL_DESIGN) $(POWER_BENCH),$(POWER_PERIOD) $(POWER_SEED))

$(POWER_OUT)/sim/sim: $(POWER_OUT)/netlist.v build/power/cells.v $(CHECK_GATE_MODEL) $(CHECK_MACRO_MODELS) \
		$(POWER_OUT)/bench.sha256 scripts/power_activity_tb.sv $(POWER_TRACE_CONFIG)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "bench on the netlist: $@"
	@$(call power_sim_build,$(@D),power_activity_tb,build/power/cells.v $(CHECK_GATE_MODEL) $(CHECK_MACRO_MODELS) \
	  $(POWER_OUT)/netlist.v $(POWER_BENCH) scripts/power_activity_tb.sv,$(POWER_OUT)/sim.log) \
	  || { tail -20 $(POWER_OUT)/sim.log; exit 1; }

# Each run covers the whole bench, from time 0 to its end, and must pass.
$(POWER_OUT)/%.saif: $(POWER_OUT)/sim/sim
	@echo "bench run $* on the netlist, seed $(POWER_SEED), clk period $(POWER_PERIOD) ns"
	@rm -f $@; start=$$(date +%s); \
	$(power_pin) $(call power_sim_run,./$<,+test=$* +seed=$(POWER_SEED) +period_ns=$(POWER_PERIOD) +activity=$@.new,$(POWER_OUT)/$*.log); \
	status=$$?; echo "$*: $$(( $$(date +%s) - start )) s, exit $$status"; \
	last=$$(grep -v '^- ' $(POWER_OUT)/$*.log | tail -1); \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(POWER_OUT)/$*.log \
	  || { echo "power: the $* run failed: $$last"; exit 1; }
	@mv $@.new $@

$(POWER_OUT)/%.tsv: $(POWER_OUT)/%.saif scripts/saif_activity.py
	python3 scripts/saif_activity.py $< $(POWER_SCOPE) $@

# The bench's run that gives the workload's activity; a design whose bench stops the workload run names another
POWER_WORKLOAD_RUN ?= workload

power-breakdown: $(POWER_OUT)/$(POWER_WORKLOAD_RUN).tsv $(POWER_OUT)/idle_fill.tsv scripts/power.tcl flow/views.tcl $(SDC_FUNC)
	@echo "power at TT of $(POWER_LAYOUT): $(POWER_OUT)/report.txt"
	@start=$$(date +%s); \
	$(call power_report,workload=$(POWER_OUT)/$(POWER_WORKLOAD_RUN).tsv idle=$(POWER_OUT)/idle_fill.tsv,$(POWER_OUT),$(POWER_OUT)/power.log) \
	  || { tail -30 $(POWER_OUT)/power.log; exit 1; }; \
	echo "power report: $$(( $$(date +%s) - start )) s"
	@grep -E '^(Run|Total at TT)' $(POWER_OUT)/report.txt

# The workload's activity with the line of s_axis_tvalid taken out, and with
# the toggles of rst_n spoiled: each must stop the report for its own reason.
POWER_BAD_DIR = $(POWER_OUT)/bad
power-breakdown-bad: $(POWER_OUT)/workload.tsv scripts/power.tcl tests/cases/power_activity_missing.sed \
		tests/cases/power_activity_spoiled.sed
	@mkdir -p $(POWER_BAD_DIR)
	@for case in missing spoiled; do \
	  sed -f tests/cases/power_activity_$$case.sed $(POWER_OUT)/workload.tsv > $(POWER_BAD_DIR)/$$case.tsv; \
	  ! cmp -s $(POWER_OUT)/workload.tsv $(POWER_BAD_DIR)/$$case.tsv \
	    || { echo "power-breakdown-bad: tests/cases/power_activity_$$case.sed changes nothing"; exit 1; }; \
	done
	@-$(call power_report,workload=$(POWER_BAD_DIR)/missing.tsv,$(POWER_BAD_DIR)/missing,$(POWER_BAD_DIR)/missing.log); \
	echo $$? > $(POWER_BAD_DIR)/missing.status
	@-$(call power_report,workload=$(POWER_BAD_DIR)/spoiled.tsv,$(POWER_BAD_DIR)/spoiled,$(POWER_BAD_DIR)/spoiled.log); \
	echo $$? > $(POWER_BAD_DIR)/spoiled.status
	@grep -h -A2 -e '^Activity:' -e 'not understood' $(POWER_BAD_DIR)/missing.log $(POWER_BAD_DIR)/spoiled.log | head -n 8
	@[ "$$(cat $(POWER_BAD_DIR)/missing.status)" -ne 0 ] && grep -q '^  s_axis_tvalid$$' $(POWER_BAD_DIR)/missing.log \
	  && grep -q 'workload: 1 driven nets not annotated' $(POWER_BAD_DIR)/missing.log \
	  && [ ! -e $(POWER_BAD_DIR)/missing/summary.tsv ] \
	  || { echo "the power report did not refuse the activity without s_axis_tvalid"; exit 1; }
	@[ "$$(cat $(POWER_BAD_DIR)/spoiled.status)" -ne 0 ] && grep -q 'activity line not understood: rst_n' $(POWER_BAD_DIR)/spoiled.log \
	  && [ ! -e $(POWER_BAD_DIR)/spoiled/summary.tsv ] \
	  || { echo "the power report did not refuse the spoiled line of rst_n"; exit 1; }
	@echo "the power report refused the missing net and the spoiled line, as it should"

# A flip-flop's data pin moved onto its own clock net: the clock section must
# refuse to class the net, and the report must stop.
POWER_CLOCK_CASE := tests/cases/power_clock_data_pin.tcl
power-breakdown-clock-bad: $(POWER_OUT)/workload.tsv scripts/power.tcl $(POWER_CLOCK_CASE)
	@mkdir -p $(POWER_BAD_DIR)
	@-POWER_DB_EDIT=$(POWER_CLOCK_CASE) $(call power_report,workload=$(POWER_OUT)/workload.tsv,$(POWER_BAD_DIR)/clock,$(POWER_BAD_DIR)/clock.log); \
	echo $$? > $(POWER_BAD_DIR)/clock.status
	@grep -h -e '^bad case:' -e 'which is not a clock pin' $(POWER_BAD_DIR)/clock.log | head -n 4
	@moved=$$(sed -n 's/^bad case: \(.*\) moved onto .*/\1/p' $(POWER_BAD_DIR)/clock.log); \
	[ "$$(cat $(POWER_BAD_DIR)/clock.status)" -ne 0 ] && [ -n "$$moved" ] \
	  && grep -qF "reaches $$moved, which is not a clock pin" $(POWER_BAD_DIR)/clock.log \
	  && [ ! -e $(POWER_BAD_DIR)/clock/summary.tsv ] \
	  || { echo "the power report classed a clock net that reaches a data pin"; exit 1; }
	@echo "the power report refused the clock net on a data pin, as it should"
