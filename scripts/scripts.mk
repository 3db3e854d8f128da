# Spare cells on the routed layout: the clock of every spare flip-flop, and the floorplan check with the
# spares that a metal-only change used

FINAL_DEF ?= $(LAYOUT_DIR)/6_final.def
FINAL_CHAINS ?= $(LAYOUT_DIR)/4_cts_scan_chains.txt
SPARE_CLOCKS_LIST ?= $(LAYOUT_DIR)/reports/spare_clocks.tsv
USED_SPARES ?=
SPARE_CLOCKS_ARGS ?=

check_floorplan_final = $(LAYOUT_PYTHON) scripts/check_floorplan.py --layout $(LAYOUT_DIR) --tech-lef $(LAYOUT_TECH_LEF) \
  --flow flow --chains $(FINAL_CHAINS)

.PHONY: spare-clocks spare-clocks-free spare-clocks-bad spare-clocks-free-bad check-floorplan-final \
	check-floorplan-used-spares-bad

# Spare flip-flops by region, on an ungated leaf or behind a clock gate
spare-clocks: $(FINAL_DEF)
	@mkdir -p $(dir $(SPARE_CLOCKS_LIST))
	$(LAYOUT_PYTHON) scripts/spare_clocks.py --layout $(LAYOUT_DIR) --def $(FINAL_DEF) --tech-lef $(LAYOUT_TECH_LEF) \
	  --list $(SPARE_CLOCKS_LIST) $(SPARE_CLOCKS_ARGS)

# The same, failing on every spare flip-flop behind a clock gate
spare-clocks-free: $(FINAL_DEF)
	@mkdir -p $(dir $(SPARE_CLOCKS_LIST))
	$(LAYOUT_PYTHON) scripts/spare_clocks.py --layout $(LAYOUT_DIR) --def $(FINAL_DEF) --tech-lef $(LAYOUT_TECH_LEF) \
	  --list $(SPARE_CLOCKS_LIST) --free-running

# The report must refuse a layout in which one spare flip-flop's clock pin is open
SPARE_CLOCKS_BAD_DIR := $(LAYOUT_DIR)/spare_clocks_bad
spare-clocks-bad: $(FINAL_DEF) tests/cases/spare_clock_open.sed
	@mkdir -p $(SPARE_CLOCKS_BAD_DIR)
	sed -f tests/cases/spare_clock_open.sed $(FINAL_DEF) > $(SPARE_CLOCKS_BAD_DIR)/6_final.def
	@$(LAYOUT_PYTHON) scripts/spare_clocks.py --layout $(LAYOUT_DIR) --def $(SPARE_CLOCKS_BAD_DIR)/6_final.def \
	  --tech-lef $(LAYOUT_TECH_LEF) --list $(SPARE_CLOCKS_BAD_DIR)/spare_clocks.tsv > $(SPARE_CLOCKS_BAD_DIR)/report.log; \
	status=$$?; cat $(SPARE_CLOCKS_BAD_DIR)/report.log; rm -f $(SPARE_CLOCKS_BAD_DIR)/6_final.def; \
	if [ $$status -eq 0 ]; then echo "spare_clocks classified a flip-flop without a clock"; exit 1; fi; \
	if grep -q '^FAIL  spare_000_dff_0: CLK pin on no net' $(SPARE_CLOCKS_BAD_DIR)/report.log \
	  && [ ! -e $(SPARE_CLOCKS_BAD_DIR)/spare_clocks.tsv ]; then \
	  echo "spare_clocks refused the open clock pin, as it should"; \
	else echo "spare_clocks failed for another reason"; exit 1; fi

# The free-running rule must refuse a layout whose spare flip-flops partly sit behind clock gates, such as release
# 1.3's (SPARE_CLOCKS_GATED_LAYOUT, a layout folder with its floorplan.txt and 6_final.def), and name them
SPARE_CLOCKS_GATED_LAYOUT ?= $(LAYOUT_DIR)
SPARE_CLOCKS_FREE_BAD_DIR := $(LAYOUT_DIR)/spare_clocks_free_bad
spare-clocks-free-bad: $(SPARE_CLOCKS_GATED_LAYOUT)/6_final.def
	@mkdir -p $(SPARE_CLOCKS_FREE_BAD_DIR)
	@$(LAYOUT_PYTHON) scripts/spare_clocks.py --layout $(SPARE_CLOCKS_GATED_LAYOUT) --def $< --tech-lef $(LAYOUT_TECH_LEF) \
	  --free-running > $(SPARE_CLOCKS_FREE_BAD_DIR)/report.log; \
	status=$$?; grep -v '^FAIL' $(SPARE_CLOCKS_FREE_BAD_DIR)/report.log; grep '^FAIL' $(SPARE_CLOCKS_FREE_BAD_DIR)/report.log | head -3; \
	if [ $$status -eq 0 ]; then echo "spare_clocks passed spare flip-flops behind clock gates"; exit 1; fi; \
	gated=$$(sed -n 's/^total *[0-9]* *\([0-9]*\) .*/\1/p' $(SPARE_CLOCKS_FREE_BAD_DIR)/report.log); \
	named=$$(grep -c '^FAIL  spare_[0-9]*_dff_[0-9]*: behind clock gate ' $(SPARE_CLOCKS_FREE_BAD_DIR)/report.log); \
	if [ -n "$$gated" ] && [ "$$gated" -gt 0 ] && [ "$$named" -eq "$$gated" ] \
	  && grep -q "^$$gated of [0-9]* spare flip-flops behind a clock gate$$" $(SPARE_CLOCKS_FREE_BAD_DIR)/report.log; then \
	  echo "spare_clocks named the $$gated spare flip-flops behind clock gates, as it should"; \
	else echo "spare_clocks failed for another reason"; exit 1; fi

# Floorplan, scan and spare rules on the routed layout. USED_SPARES names the
# spare cells that a metal-only change connected; the layout before the
# change is LAYOUT_DIR's own 6_final.def.
check-floorplan-final: $(FINAL_DEF) $(FINAL_CHAINS)
	$(check_floorplan_final) --def $(FINAL_DEF) $(if $(USED_SPARES),--used-spares $(USED_SPARES))

# A copy of the routed layout in which one spare inverter drives an input of
# a spare NAND. Its list of the two must pass, and must fail once it names a
# register or a spare that is still tied, for that reason alone.
USED_SPARES_BAD_DIR := $(LAYOUT_DIR)/used_spares_bad
check-floorplan-used-spares-bad: $(FINAL_DEF) $(FINAL_CHAINS) tests/cases/used_spares.py
	$(LAYOUT_PYTHON) tests/cases/used_spares.py $(FINAL_DEF) $(USED_SPARES_BAD_DIR)
	@for list in used not_spare still_tied; do \
	  $(check_floorplan_final) --def $(USED_SPARES_BAD_DIR)/6_final.def --used-spares $(USED_SPARES_BAD_DIR)/$$list.txt \
	    > $(USED_SPARES_BAD_DIR)/$$list.log; echo $$? > $(USED_SPARES_BAD_DIR)/$$list.status; \
	  echo "$$list.txt: exit $$(cat $(USED_SPARES_BAD_DIR)/$$list.status)"; grep -E '^FAIL|used spares' $(USED_SPARES_BAD_DIR)/$$list.log; \
	done; rm -f $(USED_SPARES_BAD_DIR)/6_final.def
	@cd $(USED_SPARES_BAD_DIR) && \
	[ "$$(cat used.status)" -eq 0 ] || { echo "check_floorplan refused the two spares that the change used"; exit 1; }; \
	[ "$$(cat not_spare.status)" -eq 1 ] && [ "$$(grep -c '^FAIL' not_spare.log)" -eq 1 ] \
	  && grep '^FAIL  used spares are spare gates or flip-flops' not_spare.log | grep -qF "$$(cat register.txt)" \
	  || { echo "check_floorplan did not refuse the register alone"; exit 1; }; \
	[ "$$(cat still_tied.status)" -eq 1 ] && [ "$$(grep -c '^FAIL' still_tied.log)" -eq 1 ] \
	  && grep -q '^FAIL  used spares connected beyond their ties: spare_010_nor2_0$$' still_tied.log \
	  || { echo "check_floorplan did not refuse the tied spare alone"; exit 1; }; \
	echo "check_floorplan refused the register and the tied spare, as it should"

# Setup at SS in functional mode of a routed layout against a grade's constraints: failing endpoints by unit and
# kind of path, and the worst paths with their stages, Vt, wire and hold buffers
GRADE_LAYOUT ?= build/r13/layout
GRADE_SDC ?= constraints/$(TOP)_1g5_func.sdc
GRADE_SPEF ?= $(GRADE_LAYOUT)/6_final.spef
GRADE_NAME ?= $(notdir $(patsubst %/layout,%,$(GRADE_LAYOUT)))
GRADE_OUT ?= build/grade/paths_$(GRADE_NAME)
GRADE_WORST ?= 20

.PHONY: grade-paths

# Timing views of every Vt, since release 1.3's layout has RVT cells and release 1.1's none
grade-paths: LAYOUT_VTS = LVT SLVT RVT
grade-paths: $(GRADE_LAYOUT)/6_final.odb $(GRADE_SPEF) $(GRADE_SDC) scripts/path_groups.tcl flow/views.tcl
	@mkdir -p $(GRADE_OUT)
	@rm -f $(addprefix $(GRADE_OUT)/,report.txt endpoints.tsv groups.tsv worst.tsv)
	@echo "setup paths of $(GRADE_LAYOUT) against $(GRADE_SDC): $(GRADE_OUT)/report.txt"
	@GRADE_DB=$(GRADE_LAYOUT)/6_final.odb GRADE_SPEF=$(GRADE_SPEF) GRADE_SDC=$(GRADE_SDC) \
	  GRADE_OUT=$(GRADE_OUT) GRADE_WORST=$(GRADE_WORST) LIBS_SLOW='$(strip $(LAYOUT_LIBS_SLOW))' \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) $(layout_pin) $(LAYOUT) -exit scripts/path_groups.tcl > $(GRADE_OUT)/paths.log 2>&1 \
	  || { tail -20 $(GRADE_OUT)/paths.log; exit 1; }
	@sed -n -e '/^Setup at SS/p' -e '/^By /,/^$$/p' $(GRADE_OUT)/report.txt

# Clock arrival at each SRAM macro against its read registers, with the hold cells on its read and input paths and
# the worst setup slack from it: a report of the final layout, at the fast corner and then the slow one
MACRO_READ_TABLE ?= $(LAYOUT_DIR)/reports/6_final_macro_read_clocks.tsv
.PHONY: macro-read-clocks
macro-read-clocks: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef flow/macro_read_clocks.tcl flow/views.tcl
	@mkdir -p $(dir $(MACRO_READ_TABLE))
	$(call layout_stage_env,flow/macro_read_clocks.tcl,macro_read_clocks_arrival,MACRO_READ_STEP=arrival \
	  MACRO_READ_TABLE='$(MACRO_READ_TABLE)')
	$(call layout_stage_env,flow/macro_read_clocks.tcl,macro_read_clocks_setup,MACRO_READ_STEP=setup \
	  MACRO_READ_TABLE='$(MACRO_READ_TABLE)')
	@column -t -s '	' $(MACRO_READ_TABLE)

# The worst setup paths at SS with their launch and capture clock arrivals, a report of the final layout or, with
# SETUP_CLOCKS_STAGE=4_cts, of the tree stage on placement estimates
SETUP_CLOCKS_STAGE ?= 6_final
SETUP_CLOCKS_TABLE ?= $(LAYOUT_DIR)/reports/$(SETUP_CLOCKS_STAGE)_setup_clocks.tsv
SETUP_CLOCKS_COUNT ?= 2000

.PHONY: setup-clocks
setup-clocks: $(LAYOUT_DIR)/$(SETUP_CLOCKS_STAGE).odb flow/setup_clocks.tcl flow/views.tcl
	@mkdir -p $(dir $(SETUP_CLOCKS_TABLE))
	$(call layout_stage_env,flow/setup_clocks.tcl,setup_clocks_$(SETUP_CLOCKS_STAGE),SETUP_CLOCKS_STAGE=$(SETUP_CLOCKS_STAGE) \
	  SETUP_CLOCKS_TABLE='$(SETUP_CLOCKS_TABLE)' SETUP_CLOCKS_COUNT=$(SETUP_CLOCKS_COUNT))

# Hold on the ingress inputs at FF and at SS: each port's need against the reference of its input delay, and the
# hold cells that a minimum input delay would leave out, a report of the final layout
INGRESS_HOLD_STEM ?= $(LAYOUT_DIR)/reports/6_final_ingress_hold

.PHONY: ingress-hold
ingress-hold: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef flow/ingress_hold.tcl flow/views.tcl
	@mkdir -p $(dir $(INGRESS_HOLD_STEM))
	$(call layout_stage_env,flow/ingress_hold.tcl,ingress_hold_fast,INGRESS_HOLD_CORNER=fast \
	  INGRESS_HOLD_TABLE='$(INGRESS_HOLD_STEM)_fast.tsv')
	$(call layout_stage_env,flow/ingress_hold.tcl,ingress_hold_slow,INGRESS_HOLD_CORNER=slow \
	  INGRESS_HOLD_TABLE='$(INGRESS_HOLD_STEM)_slow.tsv')
	@$(CHECK_PYTHON) scripts/ingress_hold_summary.py $(INGRESS_HOLD_STEM)_fast.tsv $(INGRESS_HOLD_STEM)_slow.tsv
