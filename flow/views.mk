# Hand-off views of the routed block, and the checks that hold them to it
#
# Every view is written from the final stage's files into VIEWS_DIR; the
# files that only the checks use go to VIEWS_DIR/work, which is not handed
# off. Each corner and mode is timed in a session of its own. The rules
# depend on the final files, not on the stage stamps, so that views of a
# finished layout never start the flow again: run make finish gds first.

VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
view_stem := $(VIEWS_DIR)/$(LAYOUT_DESIGN)
view_final := $(LAYOUT_DIR)/6_final.odb
SIGNOFF_SDC_PROCS ?= /opt/signoff/sdc.tcl
# Clocks whose hand-off reference register must be a port register (release
# 1.3); empty for releases 1.1 and 1.2, which may name any register
VIEWS_PORT_REFERENCE ?=

# $(call views_stage,SCRIPT,LOG,VARIABLES): a layout session logged under VIEWS_DIR
define views_stage
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set: the top Makefile includes tools/tools.mk"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_WORK)
	@echo "views: $(2)"
	@$(layout_env) VIEWS_DIR='$(VIEWS_DIR)' VIEWS_WORK='$(VIEWS_WORK)' $(3) $(layout_pin) $(LAYOUT) -exit $(1) \
	  > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -30 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
endef

.PHONY: views check-handoff-sdc check-handoff-sdc-bad check-handoff-reference-bad check-handoff-reference-spare-bad \
  model-compare model-compare-bad check-abstract-bad

views: $(view_stem).gds $(view_stem).lef $(foreach corner,$(VIEW_CORNERS),$(view_stem)_$(corner).lib) \
  $(view_stem).v $(view_stem).spef $(foreach mode,$(VIEW_MODES),$(view_stem)_$(mode).sdc)

$(view_stem).gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(view_stem).v: $(LAYOUT_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so the final stage's SPEF serves
# every corner.
$(view_stem).spef: $(LAYOUT_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(view_stem).lef: $(view_final) $(LAYOUT_DIR)/bands.txt flow/views_abstract.tcl flow/views.tcl
	$(call views_stage,flow/views_abstract.tcl,views_abstract)

# Hand-off constraints; the function mode's run also writes the budgets at a
# wrapper's ports for the timing model's comparison.
$(view_stem)_func.sdc: $(view_final) flow/views_sdc.tcl flow/views.tcl $(LAYOUT_SDC) $(SIGNOFF_SDC_PROCS)
	$(call views_stage,flow/views_sdc.tcl,views_sdc_func,VIEW_MODE=func VIEW_TOP_DIR='$(VIEWS_WORK)' \
	  VIEW_PORT_REFERENCE='$(VIEWS_PORT_REFERENCE)')

$(view_stem)_shift.sdc: $(view_final) flow/views_sdc.tcl flow/views.tcl $(LAYOUT_SHIFT_SDC) $(SIGNOFF_SDC_PROCS)
	$(call views_stage,flow/views_sdc.tcl,views_sdc_shift,VIEW_MODE=shift VIEW_PORT_REFERENCE='$(VIEWS_PORT_REFERENCE)')

# Timing models, written from the function mode's hand-off constraints
$(view_stem)_%.lib: $(view_final) flow/views_model.tcl flow/views.tcl $(view_stem)_func.sdc
	$(call views_stage,flow/views_model.tcl,views_model_$*,VIEW_CORNER=$*)

# The hand-off SDC writer must stop when its own reference register query
# disagrees with at_mean_arrival; the bad copy of the writer ranks the
# registers farthest from the mean first.
REFERENCE_BAD_DIR := $(VIEWS_WORK)/reference_bad
REFERENCE_BAD_LOG := $(VIEWS_DIR)/logs/views_sdc_reference_bad.log

check-handoff-reference-bad: $(view_final) flow/views_sdc.tcl flow/views.tcl $(LAYOUT_SDC) \
  tests/cases/reference_farthest.sed
	@mkdir -p $(REFERENCE_BAD_DIR) $(VIEWS_DIR)/logs
	sed -f tests/cases/reference_farthest.sed flow/views_sdc.tcl > $(REFERENCE_BAD_DIR)/views_sdc.tcl
	cp flow/views.tcl $(REFERENCE_BAD_DIR)/views.tcl
	@if cmp -s flow/views_sdc.tcl $(REFERENCE_BAD_DIR)/views_sdc.tcl; then echo "the edit changed nothing"; exit 1; fi
	@if $(layout_env) VIEWS_DIR='$(REFERENCE_BAD_DIR)' VIEWS_WORK='$(REFERENCE_BAD_DIR)' VIEW_MODE=func \
	  $(layout_pin) $(LAYOUT) -exit $(REFERENCE_BAD_DIR)/views_sdc.tcl > $(REFERENCE_BAD_LOG) 2>&1; then \
	  echo "the hand-off SDC writer took a reference register that at_mean_arrival does not give"; exit 1; \
	elif grep -q 'which is not the register that we find nearest the mean' $(REFERENCE_BAD_LOG); then \
	  grep -o 'at_mean_arrival [a-z_]* gives .*' $(REFERENCE_BAD_LOG); \
	  echo "the hand-off SDC writer refused the bad query, as it should"; \
	else tail -5 $(REFERENCE_BAD_LOG); echo "the hand-off SDC writer failed for another reason"; exit 1; fi

# A clock that needs a port register for its reference must never get a spare
# flip-flop; the bad copy of the writer takes its candidates from the spares.
# Without VIEWS_PORT_REFERENCE (releases 1.1 and 1.2) it runs with core_clk.
REFERENCE_SPARE_BAD_DIR := $(VIEWS_WORK)/reference_spare_bad
REFERENCE_SPARE_BAD_LOG := $(VIEWS_DIR)/logs/views_sdc_reference_spare_bad.log

check-handoff-reference-spare-bad: $(view_final) flow/views_sdc.tcl flow/views.tcl $(LAYOUT_SDC) \
  tests/cases/reference_spare.sed
	@mkdir -p $(REFERENCE_SPARE_BAD_DIR) $(VIEWS_DIR)/logs
	sed -f tests/cases/reference_spare.sed flow/views_sdc.tcl > $(REFERENCE_SPARE_BAD_DIR)/views_sdc.tcl
	cp flow/views.tcl $(REFERENCE_SPARE_BAD_DIR)/views.tcl
	@if cmp -s flow/views_sdc.tcl $(REFERENCE_SPARE_BAD_DIR)/views_sdc.tcl; then echo "the edit changed nothing"; exit 1; fi
	@if $(layout_env) VIEWS_DIR='$(REFERENCE_SPARE_BAD_DIR)' VIEWS_WORK='$(REFERENCE_SPARE_BAD_DIR)' VIEW_MODE=func \
	  VIEW_PORT_REFERENCE='$(or $(VIEWS_PORT_REFERENCE),core_clk)' \
	  $(layout_pin) $(LAYOUT) -exit $(REFERENCE_SPARE_BAD_DIR)/views_sdc.tcl > $(REFERENCE_SPARE_BAD_LOG) 2>&1; then \
	  echo "the hand-off SDC writer named a spare flip-flop as reference register"; exit 1; \
	elif grep -q 'the reference register spare_[^ ]* is a spare flip-flop' $(REFERENCE_SPARE_BAD_LOG); then \
	  grep -o '[a-z_]*: the reference register spare_[^ ]* is a spare flip-flop' $(REFERENCE_SPARE_BAD_LOG); \
	  echo "the hand-off SDC writer refused the spare flip-flop, as it should"; \
	else tail -5 $(REFERENCE_SPARE_BAD_LOG); echo "the hand-off SDC writer failed for another reason"; exit 1; fi

# Hand-off constraints against the project's: worst setup and hold of each
# mode and corner within 0.5 ps, and of every port within 1 ps, each widened
# by the offset that the hand-off SDC records: it names one reference
# register for every corner, whose clock arrives up to about a picosecond
# off those that at_mean_arrival picks at each corner alone.
HANDOFF_CHECK_DIR := $(VIEWS_WORK)/sdc_check
HANDOFF_CASES := func:slow func:fast shift:slow shift:fast
HANDOFF_TOLERANCE := 0.5
HANDOFF_PORT_TOLERANCE := 1.0

# $(call handoff_time,SDC,MODE,CORNER,OUT,LOG)
define handoff_time
	$(call views_stage,checks/handoff_sdc.tcl,$(5),CHECK_STEP=time CHECK_SDC='$(1)' CHECK_MODE=$(2) \
	  CHECK_CORNER=$(3) CHECK_OUT='$(4)')
endef

# $(call handoff_compare,DIR,CASES,LOG,HANDOFF_SDCS): a shell command, whose status is the check's
handoff_compare = { $(layout_env) CHECK_STEP=compare CHECK_DIR='$(1)' CHECK_CASES='$(2)' CHECK_HANDOFF_SDCS='$(4)' \
  CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) CHECK_PORT_TOLERANCE=$(HANDOFF_PORT_TOLERANCE) \
  $(layout_pin) $(LAYOUT) -exit checks/handoff_sdc.tcl > $(3) 2>&1; \
  status=$$?; grep -v '^generated-by:\|^\[INFO' $(3); exit $$status; }

handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_sdc_of = $(if $(filter func,$(1)),$(LAYOUT_SDC),$(LAYOUT_SHIFT_SDC))

$(HANDOFF_CHECK_DIR)/project_%.tsv: $(view_final) checks/handoff_sdc.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  $(SIGNOFF_SDC_PROCS)
	@mkdir -p $(@D)
	$(call handoff_time,$(call handoff_sdc_of,$(call handoff_mode,$*)),$(call handoff_mode,$*),$(call handoff_corner,$*),$@,sdc_check_project_$*)

$(HANDOFF_CHECK_DIR)/handoff_%.tsv: $(view_final) checks/handoff_sdc.tcl $(view_stem)_func.sdc $(view_stem)_shift.sdc
	@mkdir -p $(@D)
	$(call handoff_time,$(view_stem)_$(call handoff_mode,$*).sdc,$(call handoff_mode,$*),$(call handoff_corner,$*),$@,sdc_check_handoff_$*)

handoff_files = $(foreach case,$(2),$(1)/project_$(subst :,_,$(case)).tsv $(1)/handoff_$(subst :,_,$(case)).tsv)

check-handoff-sdc: $(call handoff_files,$(HANDOFF_CHECK_DIR),$(HANDOFF_CASES))
	@mkdir -p $(VIEWS_DIR)/logs
	@$(call handoff_compare,$(HANDOFF_CHECK_DIR),$(HANDOFF_CASES),$(VIEWS_DIR)/logs/sdc_check.log,$(view_stem)_func.sdc $(view_stem)_shift.sdc)

# The check must fail on a hand-off SDC that lost the carrier inputs' setup
# budget; the bad copy is made from the good one.
HANDOFF_BAD_DIR := $(VIEWS_WORK)/sdc_check_bad
HANDOFF_BAD_SDC := $(HANDOFF_BAD_DIR)/$(LAYOUT_DESIGN)_func.sdc
HANDOFF_BAD_CASES := func:slow func:fast

$(HANDOFF_BAD_SDC): $(view_stem)_func.sdc tests/cases/handoff_sdc_no_input_delay.sed
	@mkdir -p $(@D)
	sed -f tests/cases/handoff_sdc_no_input_delay.sed $< > $@
	@if cmp -s $< $@; then echo "$@: the edit changed nothing"; exit 1; fi

$(HANDOFF_BAD_DIR)/project_%.tsv: $(HANDOFF_CHECK_DIR)/project_%.tsv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BAD_DIR)/handoff_%.tsv: $(view_final) checks/handoff_sdc.tcl $(HANDOFF_BAD_SDC)
	@mkdir -p $(@D)
	$(call handoff_time,$(HANDOFF_BAD_SDC),$(call handoff_mode,$*),$(call handoff_corner,$*),$@,sdc_check_bad_$*)

check-handoff-sdc-bad: $(call handoff_files,$(HANDOFF_BAD_DIR),$(HANDOFF_BAD_CASES))
	@mkdir -p $(VIEWS_DIR)/logs
	@if ( $(call handoff_compare,$(HANDOFF_BAD_DIR),$(HANDOFF_BAD_CASES),$(VIEWS_DIR)/logs/sdc_check_bad.log,$(HANDOFF_BAD_SDC)) ); then \
	  echo "check-handoff-sdc passed a hand-off SDC without the carrier input delay"; exit 1; \
	elif grep -q '^func slow: car[0-9]_req setup .* INF ps with the hand-off' $(VIEWS_DIR)/logs/sdc_check_bad.log; then \
	  echo "check-handoff-sdc failed the bad hand-off SDC, as it should"; \
	else echo "check-handoff-sdc failed the bad hand-off SDC for another reason"; exit 1; fi

# The abstract must refuse bands that hold metal of the block; the bad band
# file is made from the layout's own.
ABSTRACT_BAD_DIR := $(VIEWS_WORK)/abstract_bad

check-abstract-bad: $(view_final) $(LAYOUT_DIR)/bands.txt tests/cases/abstract_band_on_strap.sed flow/views_abstract.tcl
	@mkdir -p $(ABSTRACT_BAD_DIR) $(VIEWS_DIR)/logs
	sed -f tests/cases/abstract_band_on_strap.sed $(LAYOUT_DIR)/bands.txt > $(ABSTRACT_BAD_DIR)/bands.txt
	@if cmp -s $(LAYOUT_DIR)/bands.txt $(ABSTRACT_BAD_DIR)/bands.txt; then echo "the edit changed no band"; exit 1; fi
	@if $(layout_env) VIEWS_DIR='$(VIEWS_DIR)' VIEWS_WORK='$(ABSTRACT_BAD_DIR)' VIEW_BANDS='$(ABSTRACT_BAD_DIR)/bands.txt' \
	  VIEW_ABSTRACT='$(ABSTRACT_BAD_DIR)/$(LAYOUT_DESIGN).lef' $(layout_pin) $(LAYOUT) -exit flow/views_abstract.tcl \
	  > $(VIEWS_DIR)/logs/views_abstract_bad.log 2>&1; then \
	  echo "the abstract took a band over the block's straps"; exit 1; \
	elif grep -q 'M7 metal of the block inside a band' $(VIEWS_DIR)/logs/views_abstract_bad.log; then \
	  grep -o 'M7 metal of the block inside a band.\{0,80\}' $(VIEWS_DIR)/logs/views_abstract_bad.log; \
	  echo "the abstract refused the bad bands, as it should"; \
	else tail -5 $(VIEWS_DIR)/logs/views_abstract_bad.log; echo "the abstract failed for another reason"; exit 1; fi

# Timing model against the block as sign-off times it: a wrapper around each
# corner's model with the hand-off budgets at its ports, port group by port
# group at SS and FF. Every group must agree within the delay that the
# model's lumped clock pin adds at its driver, a margin for the model's
# tables, and the reference register offset that the hand-off SDC records.
MODEL_DIR := $(VIEWS_WORK)/model_check
MODEL_CORNERS := slow fast
MODEL_INSTANCE := u_block
MODEL_CLOCK_LOAD := 0.6
MODEL_TABLE_MARGIN := 0.5

# $(call model_time,DIR,CORNER,LIBERTY,LOG)
model_time = $(call views_stage,flow/views_model_check.tcl,$(4),MODEL_STEP=time MODEL_DIR='$(1)' VIEW_CORNER=$(2) \
  MODEL_LIB='$(3)' MODEL_NETLIST='$(view_stem).v' MODEL_INSTANCE=$(MODEL_INSTANCE))

# $(call model_table,DIR,CORNERS,LOG): a shell command, whose status is the check's
model_table = { $(layout_env) MODEL_STEP=table MODEL_DIR='$(1)' MODEL_CORNERS='$(2)' \
  HANDOFF_CHECK_DIR='$(HANDOFF_CHECK_DIR)' MODEL_HANDOFF_SDC='$(view_stem)_func.sdc' \
  MODEL_CLOCK_LOAD=$(MODEL_CLOCK_LOAD) MODEL_TABLE_MARGIN=$(MODEL_TABLE_MARGIN) \
  $(layout_pin) $(LAYOUT) -exit flow/views_model_check.tcl > $(3) 2>&1; \
  status=$$?; grep -v '^generated-by:\|^\[INFO' $(3); exit $$status; }

$(MODEL_DIR)/model_%.tsv: $(view_stem)_%.lib $(view_stem)_func.sdc $(view_stem).v flow/views_model_check.tcl
	$(call model_time,$(MODEL_DIR),$*,$(view_stem)_$*.lib,model_check_$*)

model-compare: $(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/model_$(corner).tsv \
  $(HANDOFF_CHECK_DIR)/project_func_$(corner).tsv) $(view_stem)_func.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	@$(call model_table,$(MODEL_DIR),$(MODEL_CORNERS),$(VIEWS_DIR)/logs/model_compare.log)

# The comparison must fail on a slow model whose s_axis_tready leaves the
# clock 10 ps later; the bad copy is made from the good one.
MODEL_BAD_DIR := $(VIEWS_WORK)/model_check_bad
MODEL_BAD_LIB := $(MODEL_BAD_DIR)/$(LAYOUT_DESIGN)_slow.lib

$(MODEL_BAD_LIB): $(view_stem)_slow.lib tests/cases/model_late_ready.awk
	@mkdir -p $(@D)
	awk -f tests/cases/model_late_ready.awk $< > $@
	@if cmp -s $< $@; then echo "$@: the edit changed nothing"; exit 1; fi

$(MODEL_BAD_DIR)/model_slow.tsv: $(MODEL_BAD_LIB) $(view_stem)_func.sdc $(view_stem).v flow/views_model_check.tcl
	$(call model_time,$(MODEL_BAD_DIR),slow,$(MODEL_BAD_LIB),model_check_bad_slow)

model-compare-bad: $(MODEL_BAD_DIR)/model_slow.tsv $(HANDOFF_CHECK_DIR)/project_func_slow.tsv $(view_stem)_func.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	@if ( $(call model_table,$(MODEL_BAD_DIR),slow,$(VIEWS_DIR)/logs/model_compare_bad.log) ); then \
	  echo "model-compare passed a model whose s_axis_tready is 10 ps late"; exit 1; \
	elif grep -q "^model-compare: s_axis_tready setup at slow: the model's slack is .* below the block's" \
	  $(VIEWS_DIR)/logs/model_compare_bad.log; then \
	  echo "model-compare failed the bad model, as it should"; \
	else echo "model-compare failed the bad model for another reason"; exit 1; fi

# The abstract cuts its pin corridors to the floorplan's figures.
$(view_stem).lef: $(LAYOUT_DIR)/pin_corridors.txt

# Router check of the abstract: a scratch top with the abstract alone and a
# port in line with every signal pin. It passes only with every pin reached
# clear of the block's obstruction and no violation.
ABSTRACT_ROUTE_DIR := $(VIEWS_WORK)/abstract_route
ABSTRACT_ROUTE_BAD_DIR := $(VIEWS_WORK)/abstract_route_bad

# $(call abstract_route,LEF,DIR,LOG): a shell command, whose status is the check's
abstract_route = { mkdir -p $(2) $(VIEWS_DIR)/logs; \
  $(layout_env) CHECK_ABSTRACT='$(1)' CHECK_DIR='$(2)' $(layout_pin) $(LAYOUT) -exit checks/abstract_route.tcl \
  > $(3) 2>&1 && grep -q '^check-abstract-route: PASS' $(3); }

.PHONY: check-abstract-route check-abstract-route-bad check-abstract-corridors-bad

check-abstract-route: $(view_stem).lef checks/abstract_route.tcl
	@if $(call abstract_route,$<,$(ABSTRACT_ROUTE_DIR),$(VIEWS_DIR)/logs/abstract_route.log); then \
	  grep '^Abstract route: [0-9]* pins,' $(VIEWS_DIR)/logs/abstract_route.log; \
	else tail -5 $(VIEWS_DIR)/logs/abstract_route.log; exit 1; fi

# The check must fail on the abstract of release 1.0, whose pins lie under
# the obstruction; the bad abstract is made from the good one.
$(ABSTRACT_ROUTE_BAD_DIR)/$(LAYOUT_DESIGN).lef: $(view_stem).lef tests/cases/abstract_1_0.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) tests/cases/abstract_1_0.py $< $@

check-abstract-route-bad: $(ABSTRACT_ROUTE_BAD_DIR)/$(LAYOUT_DESIGN).lef checks/abstract_route.tcl
	@if $(call abstract_route,$<,$(ABSTRACT_ROUTE_BAD_DIR),$(VIEWS_DIR)/logs/abstract_route_bad.log); then \
	  echo "check-abstract-route passed the abstract of release 1.0"; exit 1; \
	elif grep -q '^check-abstract-route: FAIL: unreachable pins' $(VIEWS_DIR)/logs/abstract_route_bad.log; then \
	  grep '^Abstract route: [0-9]* pins,' $(VIEWS_DIR)/logs/abstract_route_bad.log; \
	  echo "check-abstract-route failed the abstract of release 1.0, as it should"; \
	else tail -5 $(VIEWS_DIR)/logs/abstract_route_bad.log; \
	  echo "check-abstract-route failed the abstract of release 1.0 for another reason"; exit 1; fi

# The abstract must refuse a final database with metal or obstructions in the
# pin corridors; the faults are added in the session by an edit script.
ABSTRACT_CORRIDOR_CASE := tests/cases/abstract_corridor_intruders.tcl
ABSTRACT_CORRIDOR_FAULTS := pins shorter than|side obstructions missing|other obstructions in a corridor|shapes of another net in a corridor|wider than the minimum width

check-abstract-corridors-bad: $(view_final) $(LAYOUT_DIR)/bands.txt $(LAYOUT_DIR)/pin_corridors.txt \
  $(ABSTRACT_CORRIDOR_CASE) flow/views_abstract.tcl
	@mkdir -p $(ABSTRACT_BAD_DIR) $(VIEWS_DIR)/logs
	@if $(layout_env) VIEWS_DIR='$(VIEWS_DIR)' VIEWS_WORK='$(ABSTRACT_BAD_DIR)' VIEW_DB_EDIT='$(ABSTRACT_CORRIDOR_CASE)' \
	  VIEW_ABSTRACT='$(ABSTRACT_BAD_DIR)/$(LAYOUT_DESIGN)_corridors.lef' $(layout_pin) $(LAYOUT) -exit flow/views_abstract.tcl \
	  > $(VIEWS_DIR)/logs/views_abstract_corridors_bad.log 2>&1; then \
	  echo "the abstract took a database with faults in the pin corridors"; exit 1; fi
	@found=$$(grep -o -E '$(ABSTRACT_CORRIDOR_FAULTS)' $(VIEWS_DIR)/logs/views_abstract_corridors_bad.log | sort -u | wc -l); \
	if [ "$$found" -eq 5 ]; then \
	  grep -o 'pin corridors: .*' $(VIEWS_DIR)/logs/views_abstract_corridors_bad.log | cut -c1-300; \
	  echo "the abstract refused all five corridor faults, as it should"; \
	else tail -5 $(VIEWS_DIR)/logs/views_abstract_corridors_bad.log; \
	  echo "the abstract named $$found of the five corridor faults"; exit 1; fi
