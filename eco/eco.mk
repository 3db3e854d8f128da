# Release 1.2: a metal-only functional change on release 1.1's routed database
#
# The change is a patch to the RTL, the bench and the unit tests (eco/eco1.patch), applied to a copy under
# build/eco1/src; release 1.1's sources stay as they are, so that make still builds release 1.1 bit for bit.
# The patched RTL is synthesized as the reference netlist, and the layout stage rewires spare cells of
# release 1.1's final database in metal (eco/eco1.tcl).

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO).patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_PATCHED := rtl/*.sv tb/*.sv tests/unit/*.sv

.PHONY: eco-sources

# The patched copy, redone when the patch or a patched file changes
$(ECO_DIR)/sources.sha256: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(wildcard $(ECO_PATCHED)) design.json eco/design_json.py,)

$(ECO_SRC)/patched.stamp: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(wildcard $(ECO_PATCHED)) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	python3 eco/design_json.py design.json $(ECO_SRC) $(ECO_DESIGN)
	@touch $@

$(ECO_RTL) $(ECO_DESIGN): $(ECO_SRC)/patched.stamp

eco-sources: $(ECO_SRC)/patched.stamp

ECO_LAYOUT_DIR := $(ECO_DIR)/layout

-include eco/bench.mk
-include eco/checks.mk

# Layout: the change on release 1.1's final database, then the flow's own
# finish stage (fill, checks, sign-off files and timing) on the result. The
# floorplan's files that the checks and views read are release 1.1's.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_START := $(LAYOUT_DIR)/6_final.odb
ECO_FLOORPLAN_FILES := bands.txt pin_corridors.txt floorplan.txt scan_chains.txt 4_cts_scan_chains.txt spares.txt \
  3_place.def
eco1_inputs = eco/eco1.tcl flow/views.tcl $(LAYOUT_SDC) $(LAYOUT_RC_TCL)
eco1_finish_inputs = $(finish_inputs)

.PHONY: eco-layout eco-gds

# $(call eco_stage,SCRIPT,LOG)
define eco_stage
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "layout: $(ECO) $(2)"
	@$(layout_env) LAYOUT_DIR='$(ECO_LAYOUT)' ECO_START='$(ECO_START)' FLOW_DIR=flow $(layout_pin) $(LAYOUT) -exit $(1) \
	  > $(ECO_LAYOUT)/logs/$(2).log 2>&1 || { tail -30 $(ECO_LAYOUT)/logs/$(2).log; exit 1; }
endef

$(ECO_LAYOUT)/eco1.hash: layout-force
	$(call layout_hash,$(eco1_inputs),$(layout_settings))

$(ECO_LAYOUT)/finish.hash: layout-force
	$(call layout_hash,$(eco1_finish_inputs),$(layout_settings))

# In the recursive make on the change's folder (eco/checks.mk) LAYOUT_DIR is that folder, and its files are taken as
# old there: the change's own rules stand only where the flow's rules do not name the same files.
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT)))
$(ECO_LAYOUT)/5_route_eco.stamp: $(ECO_LAYOUT)/eco1.hash $(LAYOUT_DIR)/6_final.stamp
	@mkdir -p $(ECO_LAYOUT)
	cp $(addprefix $(LAYOUT_DIR)/,$(ECO_FLOORPLAN_FILES)) $(ECO_LAYOUT)/
	$(call eco_stage,eco/eco1.tcl,5_route_eco)
	@touch $@

$(ECO_LAYOUT)/6_final.stamp: $(ECO_LAYOUT)/finish.hash $(ECO_LAYOUT)/5_route_eco.stamp
	$(call eco_stage,flow/finish.tcl,6_final)
	$(call eco_stage,flow/typical.tcl,6_final_typical)
	@touch $@

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.stamp flow/stream_gds.py $(LAYOUT_LYT)
	$(LAYOUT_KLAYOUT) -b -r flow/stream_gds.py \
	  -rd design_def=$(ECO_LAYOUT)/6_final.def -rd lyt=$(LAYOUT_LYT) -rd out=$@ \
	  -rd lefs='$(strip $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS))' \
	  -rd cells='$(strip $(LAYOUT_CELL_GDS))' -rd allow_empty='$(LAYOUT_GDS_ALLOW_EMPTY)' \
	  > $(ECO_LAYOUT)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/6_gds.log; exit 1; }
endif

eco-layout: $(ECO_LAYOUT)/6_final.stamp
eco-gds: $(ECO_LAYOUT)/6_final.gds

# What the change costs: release 1.1's layout against the change's, net by net
# from the DEFs and mask by mask from the GDS files
ECO_LYP := $(LAYOUT_PLATFORM)/KLayout/asap7.lyp

.PHONY: eco-compare
$(ECO_LAYOUT)/reports/eco1_def_compare.txt: $(ECO_LAYOUT)/6_final.stamp $(LAYOUT_DIR)/6_final.stamp eco/compare_layouts.py
	$(LAYOUT_PYTHON) eco/compare_layouts.py $(LAYOUT_DIR)/6_final.def $(ECO_LAYOUT)/6_final.def > $@.new
	@mv $@.new $@

$(ECO_LAYOUT)/reports/eco1_gds_xor.tsv: $(ECO_LAYOUT)/6_final.gds $(LAYOUT_DIR)/6_final.gds eco/gds_xor.py
	$(LAYOUT_KLAYOUT) -b -r eco/gds_xor.py -rd base=$(LAYOUT_DIR)/6_final.gds -rd changed=$(ECO_LAYOUT)/6_final.gds \
	  -rd lyp=$(ECO_LYP) -rd out=$@ > $(ECO_LAYOUT)/logs/gds_xor.log 2>&1 || { tail -5 $(ECO_LAYOUT)/logs/gds_xor.log; exit 1; }
	@tail -2 $(ECO_LAYOUT)/logs/gds_xor.log

eco-compare: $(ECO_LAYOUT)/reports/eco1_def_compare.txt $(ECO_LAYOUT)/reports/eco1_gds_xor.tsv
	@cat $(ECO_LAYOUT)/reports/eco1_def_compare.txt

# Picture of the change: the register block's corner with the changed nets' wires alone
ECO_PICTURE_AREA := 168 2 190 22
$(ECO_LAYOUT)/eco1.png: $(ECO_LAYOUT)/6_final.stamp eco/picture.tcl eco/eco.mk
	$(layout_env) PICTURE_DEF=$(ECO_LAYOUT)/6_final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_NETS=$(ECO_LAYOUT)/reports/eco1_nets.txt PICTURE_SPARES=$(ECO_LAYOUT)/spares_used.txt \
	  PICTURE_AREA='$(ECO_PICTURE_AREA)' \
	  $(PICTURE_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit eco/picture.tcl > $(ECO_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/logs/picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/eco1.png
	convert $< -resize 800x -colors 64 -strip doc/eco1.png
