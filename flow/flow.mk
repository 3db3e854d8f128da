# Layout flow from the synthesized netlist to a placed design
#
# Each stage writes a checkpoint (.odb and .def) and a stamp. A stage's hash
# covers its scripts, inputs and settings; the stamp is redone when that hash
# changes or when the stage before it was redone, so a change restarts the
# flow at the first stage that it touches.

LAYOUT_DESIGN ?= nardoo_mcb
LAYOUT_DIR ?= build/$(LAYOUT_DESIGN)/layout
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= build/$(LAYOUT_DESIGN)/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC ?= constraints/$(LAYOUT_DESIGN)_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/$(LAYOUT_DESIGN)_shift.sdc
LAYOUT_PYTHON ?= python3
PICTURE_TOOL ?= openroad

# Seven-layer platform from build/tech (the kit's files linked, the
# technology LEF, RC and tracks without M8 and M9)
LAYOUT_PLATFORM ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),build/tech/asap7)
LAYOUT_TECH_LEF ?= $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef
# Cell libraries by Vt: LVT and SLVT for releases 1.1 and 1.2; release 1.3 adds
# RVT for the recovery on slack after routing
LAYOUT_VTS ?= LVT SLVT
layout_vt_suffix = $(patsubst %VT,%,$(1))
LAYOUT_CELL_LEFS ?= $(foreach vt,$(LAYOUT_VTS),$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(call layout_vt_suffix,$(vt))_1x_220121a.lef)
LAYOUT_MACRO_LEFS ?= $(LAYOUT_PLATFORM)/lef/fakeregfile_128x64.lef $(LAYOUT_PLATFORM)/lef/fakeram7_256x32.lef
LAYOUT_LIB_DIR ?= $(LAYOUT_PLATFORM)/lib/NLDM
layout_libs = $(foreach vt,$(LAYOUT_VTS),\
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(LAYOUT_LIB_DIR)/fakeregfile_128x64.lib $(LAYOUT_LIB_DIR)/fakeram7_256x32.lib
LAYOUT_LIBS_SLOW ?= $(call layout_libs,SS)
LAYOUT_LIBS_FAST ?= $(call layout_libs,FF)
LAYOUT_LIBS_TYPICAL ?= $(call layout_libs,TT)
LAYOUT_TRACKS_TCL ?= $(LAYOUT_PLATFORM)/openRoad/make_tracks.tcl
LAYOUT_RC_TCL ?= $(LAYOUT_PLATFORM)/setRC.tcl
LAYOUT_TAP_CELL ?= TAPCELL_ASAP7_75t_L
LAYOUT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7*
# Setup slack that the Vt recovery after routing leaves (ps); empty: no recovery
LAYOUT_VT_RECOVERY_MARGIN_PS ?=
# Any value: the recovery's rounds take back the swaps in the fan-in of paths
# below their floor; empty: those on the paths' nets, as in release 1.3
LAYOUT_VT_RECOVERY_FANIN ?=
# each: the recovery ends with every corner's worst setup slack no lower than
# that corner's own before; empty: the worst over all corners, as in release 1.4
LAYOUT_VT_RECOVERY_CORNERS ?=
# Floorplan DEF whose pins a new layout keeps; empty: the pins are placed here
LAYOUT_PIN_DEF ?=
# Die width and height (um), frozen with the RTL: the five-engine part's outline unless a derivative sets its own
LAYOUT_DIE ?= 218.484 165.240
# Sinks and span (um) of the clock tree's lowest clusters; empty: the tree builder's own
LAYOUT_CTS_CLUSTER ?=
# Delay cells that hold repair may use besides buffers; empty: buffers only
LAYOUT_HOLD_CELLS ?=
# Bound (ps) on how far before the mean arrival the tree may clock the registers of output ports; empty: no bound
LAYOUT_PORT_CLOCK_BOUND_PS ?=
# Clock of the spare flip-flops: free keeps them on the tree as its sinks, so each runs on a free-running leaf; empty:
# the leaf net of the nearest register, behind its clock gate where it has one
LAYOUT_SPARE_CLOCK ?=
# Cells barred from the clock tree stage on (the placement still has them); empty: none
LAYOUT_TREE_DONT_USE ?=
# Fewest buffers between the clock port and the net that feeds a macro's clock buffers; empty: any net below the port's
LAYOUT_MACRO_FEED_DEPTH ?=
# Longest wire (um) between the first buffers of a macro's clock, which a far leaf gets a chain of; empty: one buffer
LAYOUT_MACRO_TRUNK_REACH ?=
# Choice of each macro's clock feed: arrival takes the net that clocks the macro about 40 ps before its read registers
# at FF; empty: the nearest leaf's
LAYOUT_MACRO_FEED ?=
# Order of the scan chains' leaf runs after the tree: arrival also follows the clock arrival, tree the part of the tree
# that two runs share; empty: chain order
LAYOUT_SCAN_ORDER ?=
# Skew bound (ps) of the clock tree; empty: 30 ps, the port rule's
LAYOUT_CTS_MAX_SKEW ?=
# Hold slack (ps) to which the ECO stage repairs; empty: 5 ps
LAYOUT_ECO_HOLD_MARGIN_PS ?=

# Every stage sets its thread count to LAYOUT_THREADS; LAYOUT_CPUS (such as
# 0-7) also binds the run to those cores.
layout_env = DESIGN='$(LAYOUT_DESIGN)' LAYOUT_DIR='$(LAYOUT_DIR)' \
  LAYOUT_THREADS='$(LAYOUT_THREADS)' NETLIST='$(LAYOUT_NETLIST)' \
  SDC_FUNC='$(LAYOUT_SDC)' SDC_SHIFT='$(LAYOUT_SHIFT_SDC)' TECH_LEF='$(LAYOUT_TECH_LEF)' \
  CELL_LEFS='$(strip $(LAYOUT_CELL_LEFS))' MACRO_LEFS='$(strip $(LAYOUT_MACRO_LEFS))' \
  LIBS_SLOW='$(strip $(LAYOUT_LIBS_SLOW))' LIBS_FAST='$(strip $(LAYOUT_LIBS_FAST))' \
  LIBS_TYPICAL='$(strip $(LAYOUT_LIBS_TYPICAL))' \
  TRACKS_TCL='$(LAYOUT_TRACKS_TCL)' RC_TCL='$(LAYOUT_RC_TCL)' \
  TAP_CELL='$(LAYOUT_TAP_CELL)' DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  VT_RECOVERY_MARGIN_PS='$(LAYOUT_VT_RECOVERY_MARGIN_PS)' PIN_PLACEMENT_DEF='$(LAYOUT_PIN_DEF)' DIE='$(LAYOUT_DIE)' \
  CTS_CLUSTER='$(LAYOUT_CTS_CLUSTER)' ECO_HOLD_MARGIN_PS='$(LAYOUT_ECO_HOLD_MARGIN_PS)' \
  VT_RECOVERY_FANIN='$(LAYOUT_VT_RECOVERY_FANIN)' VT_RECOVERY_CORNERS='$(LAYOUT_VT_RECOVERY_CORNERS)' \
  CTS_MAX_SKEW='$(LAYOUT_CTS_MAX_SKEW)' HOLD_CELLS='$(LAYOUT_HOLD_CELLS)' \
  PORT_CLOCK_BOUND_PS='$(LAYOUT_PORT_CLOCK_BOUND_PS)' SPARE_CLOCK='$(LAYOUT_SPARE_CLOCK)' \
  SCAN_ORDER='$(LAYOUT_SCAN_ORDER)' TREE_DONT_USE='$(LAYOUT_TREE_DONT_USE)' \
  MACRO_FEED_DEPTH='$(LAYOUT_MACRO_FEED_DEPTH)' MACRO_TRUNK_REACH='$(LAYOUT_MACRO_TRUNK_REACH)' \
  MACRO_FEED='$(LAYOUT_MACRO_FEED)'
layout_settings = $(LAYOUT_DESIGN) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS) $(LAYOUT_LIBS_SLOW) \
  $(LAYOUT_LIBS_FAST) $(LAYOUT_TAP_CELL) $(LAYOUT_DONT_USE)$(if $(LAYOUT_VT_RECOVERY_MARGIN_PS), vt_recovery=$(LAYOUT_VT_RECOVERY_MARGIN_PS))$(if $(LAYOUT_CTS_CLUSTER), cts_cluster=$(LAYOUT_CTS_CLUSTER))
layout_pin = $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS))

# $(call layout_stage,SCRIPT,LOG)
define layout_stage
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set: the top Makefile includes tools/tools.mk"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(2)"
	@$(layout_env) $(layout_pin) $(LAYOUT) -exit $(1) \
	  > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
endef

# $(call layout_hash,FILES,SETTINGS): rewritten only when the content changes, from a copy of each
# make's own, since the releases' flows check release 1.1's floorplan hash side by side
define layout_hash
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1) && echo "$(2)"; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

floorplan_inputs = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/views.tcl flow/scan_cells.tcl \
  $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS) \
  $(LAYOUT_TRACKS_TCL) $(LAYOUT_PIN_DEF)
floorplan_settings = $(if $(LAYOUT_DIE), die=$(LAYOUT_DIE))
pdn_inputs = flow/pdn.tcl flow/views.tcl
scan_inputs = flow/scan.tcl flow/scan_cells.tcl flow/views.tcl
place_inputs = flow/place.tcl flow/spares.tcl flow/stitch.tcl flow/place_reports.tcl flow/views.tcl \
  $(LAYOUT_SDC) $(LAYOUT_RC_TCL)

.PHONY: floorplan pdn scan place check-floorplan check-floorplan-bad check-floorplan-spares-bad picture layout-clean layout-force

floorplan: $(LAYOUT_DIR)/1_floorplan.stamp
pdn: $(LAYOUT_DIR)/2_pdn.stamp
scan: $(LAYOUT_DIR)/2_scan.stamp
place: $(LAYOUT_DIR)/3_place.stamp

$(LAYOUT_DIR)/%.hash: layout-force
	$(call layout_hash,$($*_inputs),$(layout_settings)$($*_settings))
layout-force: ;

$(LAYOUT_DIR)/floorplan.hash: | $(LAYOUT_NETLIST) $(LAYOUT_TECH_LEF)

$(LAYOUT_DIR)/1_floorplan.stamp: $(LAYOUT_DIR)/floorplan.hash
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)
	@touch $@

$(LAYOUT_DIR)/2_pdn.stamp: $(LAYOUT_DIR)/pdn.hash $(LAYOUT_DIR)/1_floorplan.stamp
	$(call layout_stage,flow/pdn.tcl,2_pdn)
	@touch $@

$(LAYOUT_DIR)/2_scan.stamp: $(LAYOUT_DIR)/scan.hash $(LAYOUT_DIR)/2_pdn.stamp
	$(call layout_stage,flow/scan.tcl,2_scan)
	@touch $@

$(LAYOUT_DIR)/3_place.stamp: $(LAYOUT_DIR)/place.hash $(LAYOUT_DIR)/2_scan.stamp
	$(call layout_stage,flow/place.tcl,3_place)
	@touch $@

# Floorplan and scan targets held against the placed design
check-floorplan: $(LAYOUT_DIR)/3_place.stamp
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --layout $(LAYOUT_DIR) \
	  --tech-lef $(LAYOUT_TECH_LEF) --flow flow

# The check must fail on a floorplan that breaks its rules
check-floorplan-bad:
	@if $(LAYOUT_PYTHON) scripts/check_floorplan.py --layout tests/cases/floorplan_bad \
	  --tech-lef tests/cases/floorplan_bad/tech.lef --flow tests/cases/floorplan_bad; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed the bad floorplan, as it should"; fi

# The spare checks must fail on a placed design whose west groups are gone
# and one of whose spare inputs was moved onto its output
SPARES_BAD_DEF := $(LAYOUT_DIR)/spares_bad/3_place.def
check-floorplan-spares-bad: $(LAYOUT_DIR)/3_place.stamp tests/cases/spares_bad.py
	@mkdir -p $(dir $(SPARES_BAD_DEF))
	$(LAYOUT_PYTHON) tests/cases/spares_bad.py $(LAYOUT_DIR)/3_place.def $(SPARES_BAD_DEF)
	@$(LAYOUT_PYTHON) scripts/check_floorplan.py --layout $(LAYOUT_DIR) --tech-lef $(LAYOUT_TECH_LEF) --flow flow \
	  --def $(SPARES_BAD_DEF) > $(dir $(SPARES_BAD_DEF))/check.log; status=$$?; grep 'spare' $(dir $(SPARES_BAD_DEF))/check.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed the spoiled spares"; exit 1; fi; \
	for check in 'spare inputs tied' 'spare outputs open' 'spare groups per region' 'within 18 um of a spare group'; do \
	  grep -q "^FAIL  .*$$check" $(dir $(SPARES_BAD_DEF))/check.log || { echo "the spare check '$$check' passed the spoiled spares"; exit 1; }; \
	done; echo "check_floorplan failed the spoiled spares, as it should"

picture: $(LAYOUT_DIR)/3_place.png
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.stamp flow/picture_placed.tcl
	$(layout_env) PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_SETTINGS=$(LAYOUT_DIR)/floorplan.txt PICTURE_BANDS=$(LAYOUT_DIR)/bands.txt \
	  $(PICTURE_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit flow/picture_placed.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1

layout-clean:
	rm -rf $(LAYOUT_DIR)

# Back end: clock tree, route, ECO and finish, with the hand-off views
#
# The ECO stage always runs; its script repairs only when the routed design
# misses setup or hold, and else passes the database on unchanged.

LAYOUT_KLAYOUT ?= klayout
LAYOUT_LYT ?= $(LAYOUT_PLATFORM)/KLayout/asap7.lyt
LAYOUT_CELL_GDS ?= $(foreach vt,$(LAYOUT_VTS),$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(call layout_vt_suffix,$(vt))_220121a.gds)
# Neither SRAM model has a layout in the kit
LAYOUT_GDS_ALLOW_EMPTY ?= fake.*
VIEWS_DIR ?= build/views

hold_cells_setting = $(if $(LAYOUT_HOLD_CELLS), hold_cells=$(LAYOUT_HOLD_CELLS))$(if $(LAYOUT_TREE_DONT_USE), tree_dont_use=$(LAYOUT_TREE_DONT_USE))
cts_settings = $(if $(LAYOUT_CTS_MAX_SKEW), max_skew=$(LAYOUT_CTS_MAX_SKEW))$(hold_cells_setting)$(if $(LAYOUT_PORT_CLOCK_BOUND_PS), port_clock_bound=$(LAYOUT_PORT_CLOCK_BOUND_PS))$(if $(LAYOUT_SPARE_CLOCK), spare_clock=$(LAYOUT_SPARE_CLOCK))$(if $(LAYOUT_SCAN_ORDER), scan_order=$(LAYOUT_SCAN_ORDER))$(if $(LAYOUT_MACRO_FEED_DEPTH), macro_feed_depth=$(LAYOUT_MACRO_FEED_DEPTH))$(if $(LAYOUT_MACRO_TRUNK_REACH), macro_trunk_reach=$(LAYOUT_MACRO_TRUNK_REACH))$(if \
  $(LAYOUT_MACRO_FEED), macro_feed=$(LAYOUT_MACRO_FEED))
route_settings = $(hold_cells_setting)
cts_inputs = flow/cts.tcl flow/restitch.tcl flow/views.tcl $(LAYOUT_SDC) $(LAYOUT_RC_TCL)
route_inputs = flow/route.tcl flow/views.tcl $(LAYOUT_SDC) $(LAYOUT_RC_TCL)
eco_settings = $(if $(LAYOUT_ECO_HOLD_MARGIN_PS), hold_margin=$(LAYOUT_ECO_HOLD_MARGIN_PS))$(hold_cells_setting)$(if \
  $(LAYOUT_VT_RECOVERY_FANIN), vt_fanin=$(LAYOUT_VT_RECOVERY_FANIN))$(if \
  $(LAYOUT_VT_RECOVERY_CORNERS), vt_corners=$(LAYOUT_VT_RECOVERY_CORNERS))
eco_inputs = flow/eco.tcl flow/vt_recovery.tcl flow/views.tcl $(LAYOUT_SDC) $(LAYOUT_RC_TCL)
finish_inputs = flow/finish.tcl flow/typical.tcl flow/views.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_RC_TCL) \
  $(LAYOUT_LIBS_TYPICAL)

.PHONY: cts route eco finish gds final-pictures views

cts: $(LAYOUT_DIR)/4_cts.stamp
route: $(LAYOUT_DIR)/5_route.stamp
eco: $(LAYOUT_DIR)/5_route_eco.stamp
finish: $(LAYOUT_DIR)/6_final.stamp
gds: $(LAYOUT_DIR)/6_final.gds

$(LAYOUT_DIR)/4_cts.stamp: $(LAYOUT_DIR)/cts.hash $(LAYOUT_DIR)/3_place.stamp
	$(call layout_stage,flow/cts.tcl,4_cts)
	@touch $@

$(LAYOUT_DIR)/5_route.stamp: $(LAYOUT_DIR)/route.hash $(LAYOUT_DIR)/4_cts.stamp
	$(call layout_stage,flow/route.tcl,5_route)
	@touch $@

$(LAYOUT_DIR)/5_route_eco.stamp: $(LAYOUT_DIR)/eco.hash $(LAYOUT_DIR)/5_route.stamp
	$(call layout_stage,flow/eco.tcl,5_route_eco)
	@touch $@

# Worst setup slack after the Vt recovery, against its value before, and each corner's against its own where the
# recovery holds each corner
.PHONY: check-vt-recovery check-vt-recovery-bad check-vt-recovery-each-bad
check-vt-recovery: $(LAYOUT_DIR)/5_route_eco.stamp
	$(LAYOUT_PYTHON) scripts/check_vt_recovery.py $(if $(LAYOUT_VT_RECOVERY_CORNERS),--each-corner )$(LAYOUT_DIR)/reports/5_route_vt.tsv

# The check must fail on the recovery of run 13.3, which lost 3.8 ps of setup at SS
check-vt-recovery-bad:
	@if $(LAYOUT_PYTHON) scripts/check_vt_recovery.py tests/cases/vt_recovery_fell.tsv; then \
	  echo "check_vt_recovery passed a recovery that lost setup slack"; exit 1; \
	else echo "check_vt_recovery failed the recovery that lost setup slack, as it should"; fi

# Release 1.4's report, whose fast corner fell from 134.24 to 132.44 ps under the slow corner's gain, passes the
# worst-slack rule and must fail the rule of each corner, at FF alone
VT_RECOVERY_EACH_BAD_LOG := build/vt_recovery_each_bad.log
check-vt-recovery-each-bad: scripts/check_vt_recovery.py tests/cases/vt_recovery_fast_fell.tsv
	@mkdir -p $(dir $(VT_RECOVERY_EACH_BAD_LOG))
	@$(LAYOUT_PYTHON) scripts/check_vt_recovery.py tests/cases/vt_recovery_fast_fell.tsv \
	  || { echo "check_vt_recovery failed the worst-slack rule on release 1.4's report"; exit 1; }
	@$(LAYOUT_PYTHON) scripts/check_vt_recovery.py --each-corner tests/cases/vt_recovery_fast_fell.tsv \
	  > $(VT_RECOVERY_EACH_BAD_LOG) 2>&1; status=$$?; cat $(VT_RECOVERY_EACH_BAD_LOG); \
	[ $$status -ne 0 ] || { echo "check_vt_recovery passed a recovery whose fast corner lost setup slack"; exit 1; }; \
	[ "$$(grep -c '^FAIL' $(VT_RECOVERY_EACH_BAD_LOG))" -eq 1 ] \
	  && grep -q '^FAIL vt_recovery: func fast setup +132.44 ps after the recovery, +134.24 ps before$$' \
	  $(VT_RECOVERY_EACH_BAD_LOG) || { echo "check_vt_recovery failed for another reason"; exit 1; }; \
	echo "check_vt_recovery failed the fast corner's lost setup slack alone, as it should"

# The typical corner's clock checks follow in a session of their own.
$(LAYOUT_DIR)/6_final.stamp: $(LAYOUT_DIR)/finish.hash $(LAYOUT_DIR)/5_route_eco.stamp
	$(call layout_stage,flow/finish.tcl,6_final)
	$(call layout_stage,flow/typical.tcl,6_final_typical)
	@touch $@

# GDS: the routed DEF merged with the cells' layouts. The technology's LEF
# paths are rewritten relative to the DEF's folder in a copy beside it.
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.stamp flow/stream_gds.py $(LAYOUT_LYT)
	$(LAYOUT_KLAYOUT) -b -r flow/stream_gds.py \
	  -rd design_def=$(LAYOUT_DIR)/6_final.def -rd lyt=$(LAYOUT_LYT) -rd out=$@ \
	  -rd lefs='$(strip $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS))' \
	  -rd cells='$(strip $(LAYOUT_CELL_GDS))' -rd allow_empty='$(LAYOUT_GDS_ALLOW_EMPTY)' \
	  > $(LAYOUT_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_gds.log; exit 1; }

# Hold buffers of a stage by the kind of path that they repair
HOLD_STAGE ?= 6_final
.PHONY: hold-report
hold-report: $(LAYOUT_DIR)/$(HOLD_STAGE).stamp flow/hold_report.tcl
	$(call layout_stage_env,flow/hold_report.tcl,hold_report_$(HOLD_STAGE),HOLD_STAGE=$(HOLD_STAGE))
	@sed -n '/^class /,/^total /p' $(LAYOUT_DIR)/logs/hold_report_$(HOLD_STAGE).log | tee $(LAYOUT_DIR)/reports/$(HOLD_STAGE)_hold_buffers.rpt

# Layout picture and congestion map
final-pictures: $(LAYOUT_DIR)/6_final.png $(LAYOUT_DIR)/5_route_congestion.png
$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.stamp flow/picture.tcl
	$(layout_env) PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_final.log 2>&1
$(LAYOUT_DIR)/reports/5_route_usage.tsv: $(LAYOUT_DIR)/5_route.stamp flow/route_usage.py
	$(LAYOUT_PYTHON) flow/route_usage.py $(LAYOUT_TECH_LEF) $(LAYOUT_DIR)/5_route.def $@
$(LAYOUT_DIR)/5_route_congestion.png: $(LAYOUT_DIR)/reports/5_route_usage.tsv flow/congestion_map.py
	$(LAYOUT_PYTHON) flow/congestion_map.py $< $(LAYOUT_DIR)/bands.txt $@

include flow/views.mk

# $(call layout_stage_env,SCRIPT,LOG,VARIABLES): a stage with variables of its own
define layout_stage_env
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(2)"
	@$(layout_env) $(3) $(layout_pin) $(LAYOUT) -exit $(1) \
	  > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
endef
