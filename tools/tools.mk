# Tool commands for the Makefile; each step names only these variables

# Thread counts are pinned, because the build machine is shared.
THREADS ?= 4

# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl

# clock gate cell for the registers that hold their value; none by default (releases 1.1 and 1.2)
SYNTH_CLOCK_GATE ?=
# weight of power against area in synthesis (release 1.3); none by default
SYNTH_POWER_WEIGHT ?=

# $(call synthesize,OUT_DIR,ENGINES,STAGES): netlist, reports and cells.tsv in OUT_DIR
synthesize = SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_POWER_WEIGHT='$(SYNTH_POWER_WEIGHT)' gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(THREADS) $(PLATFORM_DIR) \
	$(SDC_FUNC) $(3) $(RTL) > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }

# layout: OpenROAD's command line and Tcl
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT := laypnr -no_splash -threads $(THREADS)

# simulation
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM := poppy sim --threads $(THREADS) --build-threads $(THREADS)

# equivalence check: commands in tools/checks.mk, thread count in its job file
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
