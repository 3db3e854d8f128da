# Release 1.1's own checks, run on the change's layout and RTL

ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_SCAN_DIR := $(ECO_DIR)/dft/scan
ECO_XPROP_DIR := $(ECO_DIR)/xprop
ECO_EQUIV_DIR = $(shell mkdir -p $(ECO_DIR)/equiv && readlink -f $(ECO_DIR)/equiv)
ECO_LAYOUT_FILES := $(addprefix $(ECO_LAYOUT_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds bands.txt \
	pin_corridors.txt 4_cts_scan_chains.txt)
ECO_VIEW_INPUTS := $(addprefix $(ECO_LAYOUT_DIR)/,6_final.odb 6_final.v 6_final.spef 6_final.gds bands.txt pin_corridors.txt)

# Equivalence hints must come from the synthesis of the reference's own RTL. Release 1.1's layout netlist, changed
# in metal by hand, got no answer against the patched RTL in 700 s with release 1.1's hints, and was proved equal
# in 20 s with the patched synthesis' hints.
ECO_LAYOUT_HINTS ?= $(ECO_SYNTH_DIR)/stages

# The bad case runs the change's layout against release 1.1's RTL. While the layout folder still holds release
# 1.1's design, run it the other way round: ECO_BAD_RTL='$(ECO_RTL)' ECO_BAD_HINTS='$(ECO_LAYOUT_HINTS)'.
ECO_BAD_RTL ?= $(RTL)
ECO_BAD_HINTS ?= $(SYNTH_DIR)/stages

# Recursive make on the change's folders. The layout's files and every stage stamp are taken as old (-o), so that
# no rule of the flow or of the change's layout stage is started in the layout folder. Make still visits the
# prerequisites of a file taken as old, so the files alone were not enough: in the layout folder the flow's rule for
# the ECO stage's stamp chains back to the floorplan.
ECO_STAMPS := $(addprefix $(ECO_LAYOUT_DIR)/,1_floorplan.stamp 2_pdn.stamp 2_scan.stamp 3_place.stamp 4_cts.stamp \
	5_route.stamp 5_route_eco.stamp 6_final.stamp)
eco_vars = --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL='$(ECO_RTL)' SCAN_DIR=$(ECO_SCAN_DIR) XPROP_DIR=$(ECO_XPROP_DIR) \
	EQUIV_DIR=$(ECO_EQUIV_DIR) CHECK_DB=$(ECO_LAYOUT_DIR)/6_final.odb \
	CHECK_CHAINS=$(ECO_LAYOUT_DIR)/4_cts_scan_chains.txt $(addprefix -o ,$(ECO_LAYOUT_FILES) $(ECO_STAMPS))

# $(call eco_fresh,DIR,FILES): DIR emptied when the content of FILES changes. Under -o a newer layout does not
# make its views or netlists stale, so without this they would be kept from the layout before.
define eco_fresh
	@mkdir -p $(1)
	@sha256sum $(2) > $(1).sha256.new || { rm -f $(1).sha256.new; echo "$(1): the change's layout is not complete"; exit 1; }
	@cmp -s $(1).sha256.new $(1).sha256 || { rm -rf $(1) && mkdir -p $(1) && echo "new layout files: $(1) redone"; }
	@mv $(1).sha256.new $(1).sha256
endef

ECO_CHECKS := eco1-floorplan eco1-scan-sim eco1-xprop eco1-equiv eco1-equiv-bad eco1-stack eco1-vt-mix eco1-route-gate \
	eco1-check-handoff-sdc eco1-model-compare eco1-check-abstract-route

.PHONY: eco1-synth eco1-views eco1-views-inputs eco1-checks $(ECO_CHECKS) eco1-equiv-synth eco1-equiv-layout

eco1-checks: $(ECO_CHECKS)

# one tool run at a time, each at THREADS
.NOTPARALLEL: eco1-checks eco1-equiv

# reference netlist and its hints
eco1-synth: $(ECO_SRC)/patched.stamp
	$(MAKE) $(eco_vars) synth

# hand-off views and their checks
eco1-views-inputs:
	$(call eco_fresh,$(ECO_VIEWS_DIR),$(ECO_VIEW_INPUTS))

eco1-views: eco1-views-inputs
	$(MAKE) $(eco_vars) views

eco1-check-handoff-sdc: eco1-views-inputs
	$(MAKE) $(eco_vars) check-handoff-sdc

eco1-model-compare: eco1-views-inputs
	$(MAKE) $(eco_vars) model-compare

eco1-check-abstract-route: eco1-views-inputs
	$(MAKE) $(eco_vars) check-abstract-route

# scan shift and four-state reset
eco1-scan-sim:
	$(call eco_fresh,$(ECO_SCAN_DIR),$(ECO_LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/4_cts_scan_chains.txt)
	$(MAKE) $(eco_vars) scan-sim

eco1-xprop: $(ECO_SRC)/patched.stamp
	$(MAKE) $(eco_vars) xprop

# equivalence to the patched RTL
eco1-equiv: eco1-equiv-synth eco1-equiv-layout

eco1-equiv-synth: $(ECO_SRC)/patched.stamp
	$(MAKE) $(eco_vars) equiv-synth

eco1-equiv-layout: eco1-synth
	$(MAKE) $(eco_vars) equiv-layout EQUIV_STAGES=$(ECO_LAYOUT_HINTS)

# Only a proof of difference (exit 1) at an output that the change touches passes. No answer (2) proves nothing,
# and a difference at another output would be one that the patch does not make.
ECO_BAD_PORTS := prdata* pslverr

# The search is held to APB accesses of the ID register, with no traffic. With every input free it found the
# difference at pslverr in 656 s in one run and gave no answer after 1,013 s in another, beside other jobs; held, it
# finds one at prdata[0] in about 150 s. A held input only narrows where a difference is sought, so one that is
# found still shows that the layout is not release 1.1's design.
ECO_BAD_HELD := $(foreach bit,$(shell seq 0 11),paddr[$(bit)]=0) s_axis_tvalid=0 \
	$(foreach carrier,$(shell seq 0 7),car$(carrier)_req=0 car$(carrier)_credit=0)

eco1-equiv-bad: eco1-synth
	@if $(MAKE) $(eco_vars) equiv-layout RTL='$(ECO_BAD_RTL)' EQUIV_DIR=$(ECO_EQUIV_DIR)/bad EQUIV_STAGES=$(ECO_BAD_HINTS) \
	  EQUIV_HELD='$(ECO_BAD_HELD)'; then \
	  echo "equivalence passed the layout against the RTL of the other release"; exit 1; fi
	@status=$$(cat $(ECO_EQUIV_DIR)/bad/layout/status 2>/dev/null); port=$$($(call equiv_difference,$(ECO_EQUIV_DIR)/bad/layout)); \
	if [ "$$status" != 1 ]; then echo "equivalence gave no proof of a difference to the RTL of the other release (exit $$status)"; exit 1; fi; \
	case "$$port" in $(subst $(space),|,$(ECO_BAD_PORTS))) ;; \
	  *) echo "equivalence found the RTL of the other release different at $$port, which the change does not touch"; exit 1 ;; esac; \
	echo "equivalence proved the layout different from the RTL of the other release at $$port, as it should"

# layout checks on the final files
eco1-floorplan:
	$(CHECK_PYTHON) scripts/check_floorplan.py --layout $(ECO_LAYOUT_DIR) --tech-lef $(LAYOUT_TECH_LEF) --flow flow \
	  --def $(ECO_LAYOUT_DIR)/6_final.def --chains $(ECO_LAYOUT_DIR)/4_cts_scan_chains.txt \
	  --base-def $(LAYOUT_DIR)/6_final.def --used-spares $(ECO_LAYOUT_DIR)/spares_used.txt

eco1-stack:
	$(CHECK_PYTHON) scripts/check_stack_gds.py $(ECO_LAYOUT_DIR)/6_final.gds --bands $(ECO_LAYOUT_DIR)/bands.txt

eco1-vt-mix:
	$(CHECK_PYTHON) scripts/check_vt_mix.py $(ECO_LAYOUT_DIR)/6_final.def

eco1-route-gate:
	$(CHECK_PYTHON) scripts/check_route.py --reports $(ECO_LAYOUT_DIR)/reports
