# Testbench: build once with Verilator, then every run listed under "bench" in design.json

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

# The core_reset run must fail when only carrier 0 has an air delay: too few carriers then bring old frames
BENCH_BAD_SED := tests/cases/bench_one_air_delay.sed
BENCH_BAD_DIR := $(BENCH_DIR)/bad
.PHONY: bench-bad
bench-bad: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) $(BENCH_BAD_SED)
	@rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)/tb
	sed -f $(BENCH_BAD_SED) tb/nardoo_mcb_tb.sv > $(BENCH_BAD_DIR)/tb/nardoo_mcb_tb.sv
	@! cmp -s tb/nardoo_mcb_tb.sv $(BENCH_BAD_DIR)/tb/nardoo_mcb_tb.sv || { echo "bench-bad: $(BENCH_BAD_SED) no longer changes the bench"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BAD_DIR)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/mcb_ref_pkg.sv $(BENCH_BAD_DIR)/tb/nardoo_mcb_tb.sv > $(BENCH_BAD_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_BAD_DIR)/build.log; exit 1; }
	@./$(BENCH_BAD_DIR)/$(BENCH_TOP) +test=core_reset +period_ns=$(BENCH_PERIOD) > $(BENCH_BAD_DIR)/core_reset.log 2>&1; \
	if grep -q 'old frames arrived after the reset on' $(BENCH_BAD_DIR)/core_reset.log \
	  && ! grep -q '^BENCH PASS' $(BENCH_BAD_DIR)/core_reset.log; then \
	  echo "core_reset failed with one delayed carrier, as it should"; \
	else echo "core_reset did not fail with one delayed carrier"; exit 1; fi
