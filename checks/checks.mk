# Netlist checks: scan shift through every chain, four-state start from reset, and
# equivalence of the synthesized and laid-out netlists to the RTL. Each has a
# target that must fail on a broken input from tests/cases.

include tools/checks.mk

CHECK_PYTHON ?= python3
CHECK_LAYOUT_DIR ?= $(LAYOUT_DIR)

# The final layout where there is one, else the placed one, and the chain file
# that goes with it (the clock tree stage puts the chains in clock-leaf order)
CHECK_DB ?= $(firstword $(wildcard $(CHECK_LAYOUT_DIR)/6_final.odb) $(CHECK_LAYOUT_DIR)/3_place.odb)
CHECK_CHAINS ?= $(if $(filter %3_place.odb,$(CHECK_DB)),$(CHECK_LAYOUT_DIR)/scan_chains.txt,$(CHECK_LAYOUT_DIR)/4_cts_scan_chains.txt)
CHECK_CHAIN_COUNT := 16

# simulation models
CHECK_LIB_DIR ?= $(LAYOUT_LIB_DIR)
CHECK_SEQ_LIBS := $(foreach vt,LVT SLVT RVT,$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CHECK_MODEL_LIBS := $(CHECK_SEQ_LIBS) $(foreach vt,LVT SLVT RVT, \
	$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CHECK_MACRO_MODELS := $(wildcard models/*.sv)
CHECK_GATE_MODEL := tests/sim/asap7_cells.sv

.PHONY: checks checks-bad scan-sim scan-sim-bad xprop xprop-netlist xprop-netlist-bad xprop-bad equiv equiv-synth equiv-layout equiv-bad

checks: scan-sim xprop equiv
checks-bad: scan-sim-bad xprop-bad equiv-bad

# one tool run at a time, each at THREADS
.NOTPARALLEL: checks checks-bad equiv

# Scan shift simulation
SCAN_DIR := build/dft/scan
SCAN_BAD_DIR := build/dft/scan_bad
SCAN_BENCH := checks/scan_shift_tb.sv
SCAN_MODELS := $(SCAN_DIR)/cells.v $(CHECK_GATE_MODEL) $(CHECK_MACRO_MODELS)

$(SCAN_DIR)/cells.v: $(CHECK_MODEL_LIBS) checks/clock_gate_models.awk tools/checks.mk
	@mkdir -p $(@D)
	@echo "cell models from the SS Liberty files: $@"
	@$(call cell_models,$@.new,$(CHECK_MODEL_LIBS),$(SCAN_DIR)/cells.log) || { tail -20 $(SCAN_DIR)/cells.log; exit 1; }
	@awk -f checks/clock_gate_models.awk $(CHECK_SEQ_LIBS) >> $@.new
	@mv $@.new $@

$(SCAN_DIR)/netlist.v: $(CHECK_DB) checks/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $<: $@"
	@$(call layout_netlist,$<,$@,,$(SCAN_DIR)/netlist.log) || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

$(SCAN_DIR)/scan_chains.svh: $(CHECK_CHAINS) checks/scan_chains.awk
	@mkdir -p $(@D)
	@awk -v cells=$(SCAN_DIR)/scan_cells.svh -f checks/scan_chains.awk $< > $@.new
	@grep -q 'CHAINS = $(CHECK_CHAIN_COUNT);' $@.new || { echo "scan-sim: the chain file has not $(CHECK_CHAIN_COUNT) chains"; exit 1; }
	@mv $@.new $@

# $(call scan_shift,NETLIST,LOG): the simulation, its time and the lines of each chain
define scan_shift
	@start=$$(date +%s); \
	$(call check_sim,scan_shift_tb,$(SCAN_DIR),$(SCAN_MODELS) $(1) $(SCAN_BENCH),$(2)); \
	echo $$? > $(2).status; \
	grep -E '^(chain|SCAN)' $(2); \
	echo "scan shift simulation of $(1): $$(( $$(date +%s) - start )) s, exit $$(cat $(2).status)"
endef

# Every scan flop of the netlist is on a chain, and every chain shifts in the
# chain file's order.
scan-sim: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/scan_chains.svh
	@flops=$$(grep -c -E '^ *SDFH' $(SCAN_DIR)/netlist.v); \
	chained=$$(awk '$$1 == "chain" { total += $$6 } END { print total + 0 }' $(CHECK_CHAINS)); \
	echo "$$flops scan flops in the netlist, $$chained on the chains"; \
	[ "$$flops" -eq "$$chained" ] || { echo "scan-sim: FAIL, not every scan flop is on a chain"; exit 1; }
	$(call scan_shift,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/scan.log)
	@[ "$$(cat $(SCAN_DIR)/scan.log.status)" -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log \
	  && [ "$$(grep -c ': PASS$$' $(SCAN_DIR)/scan.log)" -eq $(CHECK_CHAIN_COUNT) ] \
	  || { echo "scan-sim: FAIL"; exit 1; }

# Two flops of chain 0 swapped, and chain 15's SI left open at position 40
$(SCAN_BAD_DIR)/swap.v: $(SCAN_DIR)/netlist.v $(CHECK_CHAINS) tests/cases/scan_break_chain.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) tests/cases/scan_break_chain.py swap $< $(CHECK_CHAINS) $@ --chain 0 --position 10

$(SCAN_BAD_DIR)/open.v: $(SCAN_DIR)/netlist.v $(CHECK_CHAINS) tests/cases/scan_break_chain.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) tests/cases/scan_break_chain.py open $< $(CHECK_CHAINS) $@ --chain 15 --position 40

scan-sim-bad: $(SCAN_BAD_DIR)/swap.v $(SCAN_BAD_DIR)/open.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/scan_chains.svh
	$(call scan_shift,$(SCAN_BAD_DIR)/swap.v,$(SCAN_BAD_DIR)/swap.log)
	$(call scan_shift,$(SCAN_BAD_DIR)/open.v,$(SCAN_BAD_DIR)/open.log)
	@for case in swap:0 open:15; do \
	  log=$(SCAN_BAD_DIR)/$${case%:*}.log; chain=$${case#*:}; \
	  if [ "$$(cat $$log.status)" -ne 0 ] && grep -q '^SCAN FAIL: 1 of' $$log && grep -q "^chain $$chain on .*: FAIL" $$log; then \
	    echo "scan-sim failed the $${case%:*} case on chain $$chain, as it should"; \
	  else echo "scan-sim did not fail the $${case%:*} case on chain $$chain alone"; exit 1; fi; \
	done

# Four-state start from reset
XPROP_DIR := build/xprop
XPROP_BENCH := tests/xprop_tb.sv
XPROP_MODELS := $(CHECK_MACRO_MODELS) $(CHECK_GATE_MODEL)
XPROP_BAD_SED := tests/cases/xprop_no_port_reset.sed
XPROP_BAD_FILE := rtl/mcb_out_xbar.sv

# $(call xprop_run,RTL,LOG)
define xprop_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	$(call check_sim,xprop_tb,,$(XPROP_MODELS) $(1) $(XPROP_BENCH),$(2),ENGINES=$(ENGINES)); \
	echo $$? > $(2).status; \
	grep -E 'unknown|ERROR|frames|XPROP' $(2) | head -n 40; \
	echo "four-state simulation: $$(( $$(date +%s) - start )) s, exit $$(cat $(2).status)"
endef

xprop: $(RTL) $(XPROP_BENCH)
	$(call xprop_run,$(RTL),$(XPROP_DIR)/xprop.log)
	@[ "$$(cat $(XPROP_DIR)/xprop.log.status)" -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log \
	  && ! grep -q 'ERROR' $(XPROP_DIR)/xprop.log || { echo "xprop: FAIL"; exit 1; }

# The same run on the layout's netlist, with the cell models of the scan simulation: clock gates and scan flops
# then start from x as well, and the reset must still leave no control output unknown
xprop-netlist: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(CHECK_GATE_MODEL) $(XPROP_BENCH)
	@mkdir -p $(XPROP_DIR)/netlist
	@start=$$(date +%s); \
	$(call check_sim,xprop_tb,,$(SCAN_DIR)/cells.v $(CHECK_GATE_MODEL) $(CHECK_MACRO_MODELS) $(SCAN_DIR)/netlist.v $(XPROP_BENCH),$(XPROP_DIR)/netlist/xprop.log,ENGINES=$(ENGINES),XPROP_NETLIST); \
	echo $$? > $(XPROP_DIR)/netlist/xprop.log.status; \
	grep -E 'unknown|ERROR|frames|XPROP' $(XPROP_DIR)/netlist/xprop.log | head -n 40; \
	echo "four-state simulation of $(SCAN_DIR)/netlist.v: $$(( $$(date +%s) - start )) s, exit $$(cat $(XPROP_DIR)/netlist/xprop.log.status)"
	@[ "$$(cat $(XPROP_DIR)/netlist/xprop.log.status)" -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_DIR)/netlist/xprop.log \
	  || { echo "xprop-netlist: FAIL"; exit 1; }

# The netlist with carrier 0's port gate shut must fail
XPROP_NETLIST_BAD_SED := tests/cases/xprop_port_gate_shut.sed
xprop-netlist-bad: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(CHECK_GATE_MODEL) $(XPROP_BENCH) $(XPROP_NETLIST_BAD_SED)
	@mkdir -p $(XPROP_DIR)/netlist_bad
	sed -f $(XPROP_NETLIST_BAD_SED) $(SCAN_DIR)/netlist.v > $(XPROP_DIR)/netlist_bad/netlist.v
	@! cmp -s $(SCAN_DIR)/netlist.v $(XPROP_DIR)/netlist_bad/netlist.v || { echo "xprop-netlist-bad: $(XPROP_NETLIST_BAD_SED) changes nothing"; exit 1; }
	@$(call check_sim,xprop_tb,,$(SCAN_DIR)/cells.v $(CHECK_GATE_MODEL) $(CHECK_MACRO_MODELS) $(XPROP_DIR)/netlist_bad/netlist.v $(XPROP_BENCH),$(XPROP_DIR)/netlist_bad/xprop.log,ENGINES=$(ENGINES),XPROP_NETLIST); \
	status=$$?; grep -E 'unknown|XPROP' $(XPROP_DIR)/netlist_bad/xprop.log | head -n 5; rm -f $(XPROP_DIR)/netlist_bad/netlist.v; \
	if [ $$status -ne 0 ] && grep -q '^XPROP FAIL' $(XPROP_DIR)/netlist_bad/xprop.log \
	  && grep -q 'car0_[a-z]* is unknown' $(XPROP_DIR)/netlist_bad/xprop.log; then \
	  echo "xprop failed the netlist with a port gate shut, as it should"; \
	else echo "xprop did not fail the netlist with a port gate shut"; exit 1; fi

# A copy of the RTL with the reset taken off the carrier ports' valid register
xprop-bad: $(RTL) $(XPROP_BENCH) $(XPROP_BAD_SED)
	@rm -rf $(XPROP_DIR)/bad && mkdir -p $(XPROP_DIR)/bad/rtl
	@cp $(RTL) $(XPROP_DIR)/bad/rtl/
	sed -f $(XPROP_BAD_SED) $(XPROP_BAD_FILE) > $(XPROP_DIR)/bad/$(XPROP_BAD_FILE)
	@! cmp -s $(XPROP_BAD_FILE) $(XPROP_DIR)/bad/$(XPROP_BAD_FILE) || { echo "xprop-bad: $(XPROP_BAD_SED) no longer changes $(XPROP_BAD_FILE)"; exit 1; }
	$(call xprop_run,$(addprefix $(XPROP_DIR)/bad/,$(RTL)),$(XPROP_DIR)/bad/xprop.log)
	@if [ "$$(cat $(XPROP_DIR)/bad/xprop.log.status)" -ne 0 ] && grep -q '^XPROP FAIL' $(XPROP_DIR)/bad/xprop.log \
	  && grep -q 'car[0-9]_valid is unknown' $(XPROP_DIR)/bad/xprop.log; then \
	  echo "xprop failed the RTL without the port reset, as it should"; \
	else echo "xprop did not fail the RTL without the port reset"; exit 1; fi

# Equivalence to the RTL
EQUIV_DIR = $(shell mkdir -p build/equiv && readlink -f build/equiv)
EQUIV_LIBS = $(realpath $(LAYOUT_LIBS_SLOW))
EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_BAD_SED := tests/cases/equiv_gate_changed.sed

equiv: equiv-synth equiv-layout

# $(call equiv_check,DIR,NAME,CONSTANTS,PASS_STATUSES,TRACE): the reference and job in DIR, then the proof
define equiv_check
	@echo "reference from the RTL at ENGINES=$(ENGINES): $(1)/in/ref.v"
	@$(call equiv_reference,$(1),$(EQUIV_LIBS),$(if $(3),scan_out),$(ENGINES),$(RTL)) || { tail -20 $(1)/ref.log; exit 1; }
	@$(call equiv_job_file,$(1),$(EQUIV_LIBS),$(3),$(5))
	@start=$$(date +%s); \
	$(call equiv_run,$(1)); \
	echo "equivalence of $(2): $$($(call equiv_verdict,$(1))), exit $$(cat $(1)/status), $$(( $$(date +%s) - start )) s of proof"
	@case " $(4) " in *" $$(cat $(1)/status) "*) ;; *) echo "equiv: FAIL ($(2))"; exit 1 ;; esac
endef

# $(call equiv_inputs,DIR): a clean input folder with the synthesis hints
define equiv_inputs
	@test -d $(EQUIV_STAGES) || { echo "equiv: no $(EQUIV_STAGES): synthesize with SYNTH_STAGES=1"; exit 1; }
	@rm -rf $(1)/in && mkdir -p $(1)/in
	@cp -r $(EQUIV_STAGES) $(1)/in/stages
endef

equiv-synth: $(SYNTH_NETLIST)
	$(call equiv_inputs,$(EQUIV_DIR)/synth)
	@cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	$(call equiv_check,$(EQUIV_DIR)/synth,the synthesized netlist,,0)

# Scan is compared in function: scan_en held at 0, scan_out taken off both sides. A bad case may hold more inputs
# (EQUIV_HELD, NAME=VALUE bits) to narrow its search for a difference.
EQUIV_HELD ?=

equiv-layout: $(CHECK_DB)
	$(call equiv_inputs,$(EQUIV_DIR)/layout)
	@echo "netlist of $(CHECK_DB) without scan_out: $(EQUIV_DIR)/layout/in/net.v"
	@$(call layout_netlist,$(CHECK_DB),$(EQUIV_DIR)/layout/in/net.v,scan_out*,$(EQUIV_DIR)/layout/netlist.log) \
	  || { tail -20 $(EQUIV_DIR)/layout/netlist.log; exit 1; }
	$(call equiv_check,$(EQUIV_DIR)/layout,$(notdir $(CHECK_DB)),$(call equiv_held,scan_en=0 $(EQUIV_HELD)),0)

# One gate of the synthesized netlist changed: not equivalent (1), or no answer (2).
# The netlist as it stands must pass first, or the failure would prove nothing.
equiv-bad: equiv-synth $(EQUIV_BAD_SED)
	$(call equiv_inputs,$(EQUIV_DIR)/bad)
	sed -f $(EQUIV_BAD_SED) $(SYNTH_NETLIST) > $(EQUIV_DIR)/bad/in/net.v
	@! cmp -s $(SYNTH_NETLIST) $(EQUIV_DIR)/bad/in/net.v || { echo "equiv-bad: $(EQUIV_BAD_SED) changes nothing"; exit 1; }
	$(call equiv_check,$(EQUIV_DIR)/bad,a netlist with one gate changed,,1 2)
	@echo "equiv failed the netlist with one gate changed, as it should"

# One input of a register moved in the synthesized netlist. The proof must end in a proven difference (exit 1) at
# one of EQUIV_DIFFERS_PORTS and write the waves of an input sequence that shows it. Unlike equiv-bad, no answer (2)
# fails here, because it shows only that the proof fails and not that the check can name a difference.
EQUIV_DIFFERS_SED := tests/cases/equiv_select_unreset.sed
EQUIV_DIFFERS_PORTS := pready pslverr prdata*
EQUIV_DIFFERS_DIR = $(EQUIV_DIR)/differs

.PHONY: equiv-differs
equiv-differs: equiv-synth $(EQUIV_DIFFERS_SED)
	@rm -rf $(EQUIV_DIFFERS_DIR)
	$(call equiv_inputs,$(EQUIV_DIFFERS_DIR))
	sed -f $(EQUIV_DIFFERS_SED) $(SYNTH_NETLIST) > $(EQUIV_DIFFERS_DIR)/in/net.v
	@changed=$$(diff $(SYNTH_NETLIST) $(EQUIV_DIFFERS_DIR)/in/net.v | grep -c '^>'); [ "$$changed" -eq 1 ] \
	  || { echo "equiv-differs: $(EQUIV_DIFFERS_SED) changes $$changed lines of $(SYNTH_NETLIST), not one"; exit 1; }
	$(call equiv_check,$(EQUIV_DIFFERS_DIR),the netlist of $(EQUIV_DIFFERS_SED),,1,$(EQUIV_TRACE))
	@dir=$(EQUIV_DIFFERS_DIR); \
	verdict=$$($(call equiv_verdict,$$dir)); port=$$($(call equiv_difference,$$dir)); \
	traced=$$($(call equiv_trace_port,$$dir)); steps=$$($(call equiv_trace_steps,$$dir)); \
	[ "$$verdict" = $(EQUIV_DIFFERENT) ] \
	  || { echo "equiv-differs: the verdict is '$$verdict', not a proven difference"; exit 1; }; \
	case "$$port" in $(subst $(space),|,$(EQUIV_DIFFERS_PORTS))) ;; \
	  *) echo "equiv-differs: the difference shows at '$$port', which the change does not reach"; exit 1 ;; esac; \
	[ "$$traced" = "$$port" ] && [ "$${steps:-0}" -gt 0 ] \
	  || { echo "equiv-differs: $$dir/$(EQUIV_TRACE) holds no waves of the difference at $$port"; exit 1; }; \
	echo "equiv proved the netlist of $(EQUIV_DIFFERS_SED) different at $$port," \
	  "with $$steps steps of waves in $$dir/$(EQUIV_TRACE), as it should"
