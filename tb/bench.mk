# Testbench: the runs listed under "bench" in design.json, the cases on which core_reset must fail, and the unit tests

BENCH_DIR := build/bench
BENCH_JOBS := 2
BENCH_JSON := python3 -c 'import json, sys; d = json.load(open("design.json")); b = d["bench"]; exec(sys.argv[1])'

BENCH_RTL := $(shell $(BENCH_JSON) 'print(" ".join(d["files"]))')
BENCH_TB := $(shell $(BENCH_JSON) 'print(" ".join(b["files"]))')
BENCH_TOP := $(shell $(BENCH_JSON) 'print(b["top"])')
BENCH_PERIOD := $(shell $(BENCH_JSON) 'print(d["clocks"][0]["period_ns"])')
BENCH_MODELS := $(wildcard models/*.sv) tests/sim/asap7_cells.sv
BENCH_BIN := $(BENCH_DIR)/$(BENCH_TOP)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line before the simulator's closing report is BENCH PASS and it printed no failure.
.PHONY: bench
bench: $(BENCH_BIN)
	@$(BENCH_JSON) 'print("\n".join(b["plusargs"]))' | { \
	passed=0; failed=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$(echo "$$name" | tr '=,/' '__-').log; \
	  start=$$(date +%s%N); \
	  ./$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    passed=$$((passed + 1)); \
	    printf 'PASS %-20s %4d.%d s\n' "$$name" $$((tenths / 10)) $$((tenths % 10)); \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL %-20s %4d.%d s  %s\n' "$$name" $$((tenths / 10)) $$((tenths % 10)) \
	      "$$(grep -m1 -e 'ERROR' -e '%Error' $$log || echo "$$last")"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]; }

# core_reset on a copy of the bench edited by tests/cases/CASE.sed must fail with MESSAGE
# $(call bench_bad,CASE,MESSAGE,WHAT)
define bench_bad
	@rm -rf $(BENCH_BAD_DIR)/$(1) && mkdir -p $(BENCH_BAD_DIR)/$(1)/tb
	sed -f tests/cases/$(1).sed tb/nardoo_mcb_tb.sv > $(BENCH_BAD_DIR)/$(1)/tb/nardoo_mcb_tb.sv
	@! cmp -s tb/nardoo_mcb_tb.sv $(BENCH_BAD_DIR)/$(1)/tb/nardoo_mcb_tb.sv \
	  || { echo "bench-bad: tests/cases/$(1).sed no longer changes the bench"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BAD_DIR)/$(1)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/mcb_ref_pkg.sv $(BENCH_BAD_DIR)/$(1)/tb/nardoo_mcb_tb.sv \
	  > $(BENCH_BAD_DIR)/$(1)/build.log 2>&1 || { tail -20 $(BENCH_BAD_DIR)/$(1)/build.log; exit 1; }
	@./$(BENCH_BAD_DIR)/$(1)/$(BENCH_TOP) +test=core_reset +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_BAD_DIR)/$(1)/core_reset.log 2>&1; \
	if grep -q '$(2)' $(BENCH_BAD_DIR)/$(1)/core_reset.log \
	  && ! grep -q '^BENCH PASS' $(BENCH_BAD_DIR)/$(1)/core_reset.log; then \
	  echo "core_reset failed $(3), as it should"; \
	else echo "core_reset did not fail $(3)"; exit 1; fi
endef

BENCH_BAD_DIR := $(BENCH_DIR)/bad
BENCH_BAD_INPUTS := $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)

.PHONY: bench-bad bench-bad-air-delay bench-bad-sequence-wrap
bench-bad: bench-bad-air-delay bench-bad-sequence-wrap

# With carrier 0 alone delayed, too few carriers bring old frames after a reset.
bench-bad-air-delay: $(BENCH_BAD_INPUTS) tests/cases/bench_one_air_delay.sed
	$(call bench_bad,bench_one_air_delay,old frames arrived after the reset on,with one delayed carrier)

# When the last reset does not wait for the sequence number to wrap, the old fragments carry numbers above 2,000,
# which the new epoch has not reached when they arrive.
bench-bad-sequence-wrap: $(BENCH_BAD_INPUTS) tests/cases/bench_no_sequence_wrap.sed
	$(call bench_bad,bench_no_sequence_wrap,no old fragment arrived with a number,without the sequence number's wrap)

# Unit tests: each file in tests/unit holds one module of its own name, which runs alone on the simulator
UNIT_DIR := build/unit
UNIT_SECONDS := 600
UNIT_TESTS := $(basename $(notdir $(wildcard tests/unit/*.sv)))
UNIT_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) tb/mcb_ref_pkg.sv

# The ingress and register benches were written for Verilator and stay on it. The simulator refuses the ingress
# bench, which writes its scoreboard from more than one process, and in four states the register bench reads x from
# ACM entries that were never written, where it expects 0.
UNIT_VERILATOR := mcb_ingress_tb mcb_regs_tb

# A unit test passes when it exits 0 and prints UNIT PASS (SELFTEST PASS for the model's self-test) and no failure.
# $(call unit_verdict,STATUS,LOG)
unit_verdict = [ $(1) -eq 0 ] && grep -Eq '^(UNIT|SELFTEST) PASS$$' $(2) \
	&& ! grep -Eq '^(UNIT|SELFTEST) FAIL|ERROR|%Error' $(2)

.PHONY: unit
unit: $(UNIT_SOURCES) $(wildcard tests/unit/*.sv)
	@mkdir -p $(UNIT_DIR); passed=0; failed=0; \
	for name in $(UNIT_TESTS); do \
	  log=$(UNIT_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  case " $(UNIT_VERILATOR) " in \
	    *" $$name "*) \
	      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	        --top-module $$name -Mdir $(UNIT_DIR)/$$name -o $$name $(UNIT_SOURCES) tests/unit/$$name.sv > $$log 2>&1 \
	      && timeout $(UNIT_SECONDS) ./$(UNIT_DIR)/$$name/$$name >> $$log 2>&1 ;; \
	    *) timeout $(UNIT_SECONDS) $(call check_sim,$$name,,$(UNIT_SOURCES) tests/unit/$$name.sv,$$log) ;; \
	  esac; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  if $(call unit_verdict,$$status,$$log); then \
	    passed=$$((passed + 1)); \
	    printf 'PASS %-20s %4d.%d s\n' "$$name" $$((tenths / 10)) $$((tenths % 10)); \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL %-20s %4d.%d s  exit %d  %s\n' "$$name" $$((tenths / 10)) $$((tenths % 10)) $$status \
	      "$$(grep -m1 -E '^(UNIT|SELFTEST) FAIL|ERROR|%Error|error' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Mutant 9 of the sign-off mutant check, put by hand into a copy of the RTL. The bench cannot reach the 65,536th
# event of a counter, so the counter's unit test must catch it, and this target passes only when that test fails.
UNIT_MUTANT_SED := tests/cases/mutant_9_counter.sed
UNIT_MUTANT_FILE := rtl/mcb_counter.sv
UNIT_MUTANT_DIR := $(UNIT_DIR)/mutant_9
UNIT_MUTANT_LOG := $(UNIT_MUTANT_DIR)/mcb_counter_tb.log

.PHONY: unit-mutant
unit-mutant: $(UNIT_SOURCES) tests/unit/mcb_counter_tb.sv $(UNIT_MUTANT_SED)
	@rm -rf $(UNIT_MUTANT_DIR) && mkdir -p $(UNIT_MUTANT_DIR)/rtl
	@cp $(BENCH_RTL) $(UNIT_MUTANT_DIR)/rtl/
	sed -f $(UNIT_MUTANT_SED) $(UNIT_MUTANT_FILE) > $(UNIT_MUTANT_DIR)/$(UNIT_MUTANT_FILE)
	@! cmp -s $(UNIT_MUTANT_FILE) $(UNIT_MUTANT_DIR)/$(UNIT_MUTANT_FILE) \
	  || { echo "unit-mutant: $(UNIT_MUTANT_SED) no longer changes $(UNIT_MUTANT_FILE)"; exit 1; }
	@timeout $(UNIT_SECONDS) $(call check_sim,mcb_counter_tb,,$(BENCH_MODELS) \
	  $(addprefix $(UNIT_MUTANT_DIR)/,$(BENCH_RTL)) tb/mcb_ref_pkg.sv tests/unit/mcb_counter_tb.sv,$(UNIT_MUTANT_LOG)); \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^UNIT FAIL' $(UNIT_MUTANT_LOG) \
	  && grep -q '^ERROR: after [0-9]* events: count' $(UNIT_MUTANT_LOG); then \
	  echo "mcb_counter_tb failed on mutant 9, as it should: $$(grep -m1 '^ERROR' $(UNIT_MUTANT_LOG))"; \
	else echo "mcb_counter_tb did not fail on mutant 9 (exit $$status)"; exit 1; fi
