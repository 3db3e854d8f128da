# Nardoo-MCB build. Run from the repository's root; outputs go under build/.

TOP := nardoo_mcb
ENGINES ?= 5
COUNT_ENGINES := 2 3 4 5

# the machine's flow installation, which holds the kit's platform files
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT := $(FLOW_HOME)/platforms/asap7
STACK_DIR := build/tech/asap7
STACK_LEF := $(STACK_DIR)/lef/asap7_tech_1x_201209.lef
PLATFORM_DIR ?= $(STACK_DIR)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc

SYNTH_DIR := build/$(TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES ?= 1
COUNTS_DIR := build/counts

include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include checks/checks.mk
-include scripts/scripts.mk
-include eco/eco.mk
-include r15/r15.mk
-include r13/r13.mk
-include r14/r14.mk
-include e2/e2.mk
-include scripts/power.mk

.DEFAULT_GOAL := help
.PHONY: help tech synth counts early ci signoff doc-picture FORCE

# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds the
# sha256 of every input and its settings, and is rewritten only when that text changes. Several makes
# may check the same stamp at once (make signoff builds releases side by side), so each one writes a
# copy of its own and only a whole copy is moved onto the stamp.
# $(call stamp,STAMP,INPUTS,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@new=$(1).$$$$.new; { sha256sum $(2) && echo '$(3)'; } > $$new || { rm -f $$new; exit 1; }; \
if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "changed: $(1)"; fi
endef

FORCE:

# seven-layer technology set-up
TECH_INPUTS := tech/make_stack.tcl tech/macro_power_views.py tests/check_stack_views.tcl $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl $(KIT)/KLayout/asap7.lyt

build/tech/inputs.sha256: FORCE
	$(call stamp,$@,$(TECH_INPUTS),)

$(STACK_LEF): build/tech/inputs.sha256
	tclsh tech/make_stack.tcl build/tech
	tclsh tests/check_stack_views.tcl $(STACK_DIR)
	python3 tech/macro_power_views.py $(KIT)/lib/NLDM build/tech/macro_views fakeregfile_128x64 fakeram7_256x32

tech: $(STACK_LEF)

# synthesis
SYNTH_INPUTS := design.json $(RTL) $(SDC_FUNC) /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) tools/tools.mk \
	$(STACK_LEF) $(STACK_DIR)/setRC.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE | $(STACK_LEF)
	$(call stamp,$@,$(SYNTH_INPUTS),ENGINES=$(ENGINES) STAGES=$(SYNTH_STAGES) $(SYNTH_VERSION)$(if $(SYNTH_CLOCK_GATE), GATE=$(SYNTH_CLOCK_GATE))$(if $(SYNTH_POWER_WEIGHT), POWER=$(SYNTH_POWER_WEIGHT)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(ENGINES),$(SYNTH_STAGES))
	cp $(SDC_FUNC) $(SYNTH_DIR)/$(TOP).sdc
	@cat $(SYNTH_DIR)/cells.tsv

synth: $(SYNTH_NETLIST)

# cell counts at each number of engines
$(COUNTS_DIR)/inputs.sha256: FORCE | $(STACK_LEF)
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(COUNTS_DIR)/engines%/cells.tsv: $(COUNTS_DIR)/inputs.sha256
	@mkdir -p $(dir $@)
	$(call synthesize,$(dir $@),$*,0)

$(COUNTS_DIR)/counts.tsv: $(foreach engines,$(COUNT_ENGINES),$(COUNTS_DIR)/engines$(engines)/cells.tsv)
	awk -F '\t' ' \
		FNR == 1 { engines = FILENAME; sub(/.*engines/, "", engines); sub(/\/.*/, "", engines); column[++columns] = engines; next } \
		!($$1 in seen) { seen[$$1] = 1; if ($$1 !~ /^(total|macros|slvt)$$/) unit[++units] = $$1 } \
		{ count[$$1, engines] = $$2 } \
		function row(name, label,  i) { printf "%s", label; for (i = 1; i <= columns; i++) printf "\t%s", ((name, column[i]) in count) ? count[name, column[i]] : "-"; print "" } \
		END { printf "unit"; for (i = 1; i <= columns; i++) printf "\tENGINES=%s", column[i]; print ""; \
			for (j = 1; j <= units; j++) row(unit[j], unit[j]); row("total", "total"); row("macros", "macros"); row("slvt", "slvt"); \
			printf "slvt_pct"; for (i = 1; i <= columns; i++) printf "\t%.1f", 100 * count["slvt", column[i]] / count["total", column[i]]; print "" }' \
		$^ > $@
	@cat $@

counts: $(COUNTS_DIR)/counts.tsv

# early sign-off on the placed DEF, or on the synthesized netlist before there is one
PLACED_DEF ?= build/$(TOP)/layout/3_place.def
EARLY_INPUT ?= $(firstword $(wildcard $(PLACED_DEF)) $(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run signoff/$(TOP).toml --early $(EARLY_INPUT)

# the design rebuilt to GDS, the whole sign-off run and the project's own checks
signoff:
	bash scripts/signoff.sh

# the pictures in doc/: the routed design (also the README's), the placed design without wires, and the
# congestion map after global routing, scaled down
doc-picture: build/$(TOP)/layout/6_final.png build/$(TOP)/layout/3_place.png build/$(TOP)/layout/5_route_congestion.png
	convert build/$(TOP)/layout/6_final.png -resize 560x -colors 64 -strip doc/layout.png
	convert build/$(TOP)/layout/3_place.png -resize 800x -colors 64 -strip doc/placement.png
	convert build/$(TOP)/layout/5_route_congestion.png -resize 800x -colors 64 -strip doc/congestion.png

# continuous integration: every step in order, with a closing count
ci:
	bash scripts/ci.sh

help:
	@echo "make tech     seven-layer platform from the kit in $(STACK_DIR), checked against the kit"
	@echo "make synth    $(SYNTH_NETLIST) and its SDC, at ENGINES=$(ENGINES)"
	@echo "make counts   cells per unit at ENGINES = $(COUNT_ENGINES), in $(COUNTS_DIR)/counts.tsv"
	@echo "make early    signoff --early on $(EARLY_INPUT)"
	@echo "make signoff  the design to GDS and views, the whole sign-off run, the project's own checks"
	@echo "make views    hand-off views in $(VIEWS_DIR); check-handoff-sdc, model-compare and the -bad targets check them"
	@echo "make ci       the CI steps: tech, own checks, sign-off function, synthesis, layout, gates, equivalence"
	@echo "Threads: THREADS=$(THREADS). Tools and their versions: tools/README.rst"
