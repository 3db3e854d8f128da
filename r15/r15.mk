# Release 1.5's sources: release 1.2's function with the scheduler's stale marks mended
#
# r15/scheduler.patch changes the RTL, the bench and the unit tests of release 1.2's patched copy (make eco-sources)
# in a copy under build/r15/src, so releases 1.1 to 1.3 keep their sources and rebuild as they are. The 1.5 GHz grade
# (r14/r14.mk) and the two-engine derivative (e2/e2.mk) are laid out from this copy.

R15_DIR := build/r15
R15_SRC := $(R15_DIR)/src
R15_PATCH := r15/scheduler.patch
R15_DESIGN := $(R15_DIR)/design.json
R15_RTL := $(addprefix $(R15_SRC)/,$(RTL))

.PHONY: r15-sources

# release 1.2's stamp is read here, so it is made first
$(R15_DIR)/sources.sha256: $(ECO_DIR)/sources.sha256 FORCE
	$(call stamp,$@,$(R15_PATCH) $(ECO_DIR)/sources.sha256 design.json eco/design_json.py,)

$(R15_SRC)/patched.stamp: $(R15_DIR)/sources.sha256 $(ECO_SRC)/patched.stamp
	rm -rf $(R15_SRC) && mkdir -p $(R15_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(R15_SRC)/
	patch -d $(R15_SRC) -p1 --no-backup-if-mismatch -s < $(R15_PATCH)
	python3 eco/design_json.py design.json $(R15_SRC) $(R15_DESIGN)
	@touch $@

$(R15_RTL) $(R15_DESIGN): $(R15_SRC)/patched.stamp

r15-sources: $(R15_SRC)/patched.stamp

# Bench and unit tests
R15_JSON := python3 -c 'import json, sys; d = json.load(open("$(R15_DESIGN)")); b = d["bench"]; exec(sys.argv[1])'
R15_BENCH_DIR := $(R15_DIR)/bench
R15_BENCH_BIN := $(R15_BENCH_DIR)/$(BENCH_TOP)

# $(call r15_bench_build,DIR,RTL)
define r15_bench_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_MODELS) $(2) $$($(R15_JSON) 'print(" ".join(b["files"]))') > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

$(R15_BENCH_BIN): $(R15_SRC)/patched.stamp $(BENCH_MODELS)
	$(call r15_bench_build,$(R15_BENCH_DIR),$$($(R15_JSON) 'print(" ".join(d["files"]))'))

# Same verdict as make bench; R15_RUNS picks runs by name
R15_RUNS ?=
.PHONY: r15-bench
r15-bench: $(R15_BENCH_BIN)
	@$(R15_JSON) 'print("\n".join(b["plusargs"]))' | { \
	passed=0; failed=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  if [ -n "$(R15_RUNS)" ] && ! echo " $(R15_RUNS) " | grep -q " $${name#test=} "; then continue; fi; \
	  log=$(R15_BENCH_DIR)/$$(echo "$$name" | tr '=,/' '__-').log; \
	  start=$$(date +%s%N); \
	  ./$(R15_BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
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

# Unit tests of the copy, on the simulator each one runs on in make unit, with the same verdict
R15_UNIT_DIR := $(R15_DIR)/unit
R15_UNIT_SOURCES := $(BENCH_MODELS) $(R15_RTL) $(R15_SRC)/tb/mcb_ref_pkg.sv

.PHONY: r15-unit
r15-unit: $(R15_SRC)/patched.stamp $(BENCH_MODELS)
	@mkdir -p $(R15_UNIT_DIR); passed=0; failed=0; \
	for file in $(R15_SRC)/tests/unit/*.sv; do \
	  name=$$(basename $$file .sv); \
	  log=$(R15_UNIT_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  case " $(UNIT_VERILATOR) " in \
	    *" $$name "*) \
	      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	        --top-module $$name -Mdir $(R15_UNIT_DIR)/$$name -o $$name $(R15_UNIT_SOURCES) $$file > $$log 2>&1 \
	      && timeout $(UNIT_SECONDS) ./$(R15_UNIT_DIR)/$$name/$$name >> $$log 2>&1 ;; \
	    *) timeout $(UNIT_SECONDS) $(call check_sim,$$name,,$(R15_UNIT_SOURCES) $$file,$$log) ;; \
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

# Bad cases of the request-order scene
#
# The scene in acm_apb must fail on release 1.2's RTL, whose marks outlive their cause, and on either half of the mend
# alone, planted in a copy of the scheduler by tests/cases/CASE.sed. On release 1.2's RTL the bench expects that
# release's ID, so that only the scene can fail it.
R15_FAULT_DIR := $(R15_DIR)/faults
R15_FAULT_INPUTS := $(R15_SRC)/patched.stamp $(ECO_SRC)/patched.stamp $(BENCH_MODELS)

# $(call r15_order_fault,FILE,CASE,RTL,MESSAGE): FILE of the copy edited by tests/cases/CASE.sed, the bench built on
# RTL, and acm_apb must fail with MESSAGE
define r15_order_fault
	@rm -rf $(R15_FAULT_DIR)/$@ && mkdir -p $(R15_FAULT_DIR)/$@
	@cp -r $(R15_SRC)/rtl $(R15_SRC)/tb $(R15_FAULT_DIR)/$@/
	@sed -f tests/cases/$(2).sed $(R15_SRC)/$(1) > $(R15_FAULT_DIR)/$@/$(1)
	@! cmp -s $(R15_SRC)/$(1) $(R15_FAULT_DIR)/$@/$(1) || { echo "$@: tests/cases/$(2).sed no longer changes $(1)"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(R15_FAULT_DIR)/$@/obj -o ../$(BENCH_TOP) \
	  $(BENCH_MODELS) $(3) $(addprefix $(R15_FAULT_DIR)/$@/,$(BENCH_TB)) \
	  > $(R15_FAULT_DIR)/$@/build.log 2>&1 || { tail -20 $(R15_FAULT_DIR)/$@/build.log; exit 1; }
	@./$(R15_FAULT_DIR)/$@/$(BENCH_TOP) +test=acm_apb +period_ns=$(BENCH_PERIOD) > $(R15_FAULT_DIR)/$@/acm_apb.log 2>&1; \
	if grep -q '$(4)' $(R15_FAULT_DIR)/$@/acm_apb.log && ! grep -q '^BENCH PASS' $(R15_FAULT_DIR)/$@/acm_apb.log; then \
	  echo "acm_apb failed on tests/cases/$(2).sed, as it should: $$(grep -m1 '$(4)' $(R15_FAULT_DIR)/$@/acm_apb.log)"; \
	else echo "acm_apb did not fail on tests/cases/$(2).sed with '$(4)'"; exit 1; fi
endef

R15_ORDER_CASE_1 := ERROR: request order, case 1:
R15_ORDER_CASE_2 := ERROR: request order, case 2:
R15_ORDER_CASE_3 := ERROR: request order, case 3:

.PHONY: r15-order-bad r15-order-release-1-2 r15-order-no-credit-clear r15-order-no-write-clear
r15-order-bad: r15-order-release-1-2 r15-order-no-credit-clear r15-order-no-write-clear

# the cases of the specification's example: credit and entry made good while every engine is busy
r15-order-release-1-2: $(R15_FAULT_INPUTS) tests/cases/bench_id_release_1_2.sed
	$(call r15_order_fault,tb/nardoo_mcb_tb.sv,bench_id_release_1_2,$(ECO_RTL),$(R15_ORDER_CASE_1))

# a mark for credit kept until a new round of lookups, with an engine free
r15-order-no-credit-clear: $(R15_FAULT_INPUTS) tests/cases/scheduler_no_credit_clear.sed
	$(call r15_order_fault,rtl/mcb_scheduler.sv,scheduler_no_credit_clear,$(addprefix $(R15_FAULT_DIR)/$@/,$(RTL)),$(R15_ORDER_CASE_3))

# every mark kept past a table write while the engines are busy
r15-order-no-write-clear: $(R15_FAULT_INPUTS) tests/cases/scheduler_no_write_clear.sed
	$(call r15_order_fault,rtl/mcb_scheduler.sv,scheduler_no_write_clear,$(addprefix $(R15_FAULT_DIR)/$@/,$(RTL)),$(R15_ORDER_CASE_2))
