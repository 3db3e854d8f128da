# Testbench and unit tests of the change, on the patched copy under build/eco1/src

ECO_JSON := python3 -c 'import json, sys; d = json.load(open("$(ECO_DESIGN)")); b = d["bench"]; exec(sys.argv[1])'
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_BIN := $(ECO_BENCH_DIR)/$(BENCH_TOP)

# The file lists are read from the change's design file when the recipe runs, because make reads this file before
# the patched copy exists.
# $(call eco_bench_build,DIR,RTL)
define eco_bench_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_MODELS) $(2) $$($(ECO_JSON) 'print(" ".join(b["files"]))') > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

$(ECO_BENCH_BIN): $(ECO_SRC)/patched.stamp $(BENCH_MODELS)
	$(call eco_bench_build,$(ECO_BENCH_DIR),$$($(ECO_JSON) 'print(" ".join(d["files"]))'))

# Same verdict as make bench: the last line before the simulator's closing report is BENCH PASS, and no failure.
.PHONY: eco1-bench
eco1-bench: $(ECO_BENCH_BIN)
	@$(ECO_JSON) 'print("\n".join(b["plusargs"]))' | { \
	passed=0; failed=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO_BENCH_DIR)/$$(echo "$$name" | tr '=,/' '__-').log; \
	  start=$$(date +%s%N); \
	  ./$(ECO_BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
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

# On release 1.1's RTL a write to a read-only register ends with OKAY, so the patched bench must fail in each run
# that writes one once the core is up, with the message of that check.
ECO_BAD_DIR := $(ECO_DIR)/bench_bad
ECO_BAD_RUNS := acm_apb apb_reset
ECO_BAD_MESSAGE := ERROR: write of read-only .* ended with OKAY

$(ECO_BAD_DIR)/$(BENCH_TOP): $(ECO_SRC)/patched.stamp $(BENCH_RTL) $(BENCH_MODELS)
	$(call eco_bench_build,$(ECO_BAD_DIR),$(BENCH_RTL))

.PHONY: eco1-bench-bad
eco1-bench-bad: $(ECO_BAD_DIR)/$(BENCH_TOP)
	@failed=0; \
	for run in $(ECO_BAD_RUNS); do \
	  log=$(ECO_BAD_DIR)/$$run.log; \
	  ./$(ECO_BAD_DIR)/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -q '$(ECO_BAD_MESSAGE)' $$log && ! grep -q '^BENCH PASS' $$log; then \
	    echo "$$run failed on release 1.1's RTL, as it should: $$(grep -m1 '$(ECO_BAD_MESSAGE)' $$log)"; \
	  else \
	    echo "$$run did not fail on release 1.1's RTL with a read-only write ending OKAY"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Unit tests of the patched copy, on the simulator each one runs on in make unit, with the same verdict
ECO_UNIT_DIR := $(ECO_DIR)/unit
ECO_UNIT_SOURCES := $(BENCH_MODELS) $(ECO_RTL) $(ECO_SRC)/tb/mcb_ref_pkg.sv

.PHONY: eco1-unit
eco1-unit: $(ECO_SRC)/patched.stamp $(BENCH_MODELS)
	@mkdir -p $(ECO_UNIT_DIR); passed=0; failed=0; \
	for file in $(ECO_SRC)/tests/unit/*.sv; do \
	  name=$$(basename $$file .sv); \
	  log=$(ECO_UNIT_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  case " $(UNIT_VERILATOR) " in \
	    *" $$name "*) \
	      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	        --top-module $$name -Mdir $(ECO_UNIT_DIR)/$$name -o $$name $(ECO_UNIT_SOURCES) $$file > $$log 2>&1 \
	      && timeout $(UNIT_SECONDS) ./$(ECO_UNIT_DIR)/$$name/$$name >> $$log 2>&1 ;; \
	    *) timeout $(UNIT_SECONDS) $(call check_sim,$$name,,$(ECO_UNIT_SOURCES) $$file,$$log) ;; \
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
