# Tool commands of the netlist checks (checks/checks.mk)

# Cell models from the kit's Liberty, written at run time by Yosys. It leaves out
# the integrated clock gates, which get their own models.
# $(call cell_models,OUT.v,LIBS,LOG)
cell_models = yosys -q -l $(3) -p '$(foreach lib,$(2),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(1)'

# Four-state simulation of a bench, which exits 1 on $$error or a failed
# assertion. Delays and timing checks of the cells are off for netlists.
# $(call check_sim,TOP,INCLUDE_DIRS,FILES,LOG,PARAMETERS,DEFINES)
check_sim = $(SIM) --timescale 1ns/1ps -nospecify $(addprefix -I ,$(2)) $(addprefix -G ,$(5)) $(addprefix -D ,$(6)) \
	--top $(1) $(3) > $(4) 2>&1

# Netlist of a layout checkpoint, through the layout tool
# $(call layout_netlist,DB,OUT.v,PORTS_TO_DROP,LOG)
layout_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) NETLIST_DROP_PORTS='$(3)' \
	$(LAYOUT) -exit checks/write_netlist.tcl > $(4) 2>&1

# Equivalence: the RTL as the reference, then the job file and the proof. The
# check refuses inputs in its working folder and paths through a link, so DIR is
# a real path and the inputs lie in DIR/in. Only exit 0 is a pass. The reference
# has x where the RTL reads past the end of its three-entry arrays, so an x of
# the RTL may take any value (golden_x: dont_care).
EQUIV_WALL_S ?= 1800
EQUIV_JOB := tools/equiv_job.yaml

# $(call equiv_reference,DIR,LIBS,PORTS_TO_REMOVE,ENGINES,RTL)
equiv_reference = gatesyn ref --top $(TOP) -G ENGINES=$(4) --threads $(THREADS) \
	$(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
	--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1

# $(call equiv_job_file,DIR,LIBS,CONSTANTS,TRACE): CONSTANTS is a map of held inputs, or empty, and TRACE the
# file in DIR for the waves of a difference, or empty
equiv_job_file = sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	-e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(2),'$(lib)')))|" \
	-e "$(if $(3),s|@CONSTANTS@|constants: $(3)|,/@CONSTANTS@/d)" \
	-e "$(if $(4),s|@TRACE@|trace_vcd: $(4)|,/@TRACE@/d)" $(EQUIV_JOB) > $(1)/job.yaml

# $(call equiv_held,BITS): the map of held inputs for a job file, from a list of NAME=VALUE
equiv_held = {$(subst $(space)',$(comma)$(space)',$(strip $(foreach bit,$(1),'$(firstword $(subst =, ,$(bit)))': $(lastword $(subst =, ,$(bit))))))}

# $(call equiv_run,DIR): exit status of the proof in DIR/status
equiv_run = (cd $(1) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; })

# The verdict of a run, and that of a proven difference
equiv_verdict = grep -h -o 'Verdict: [A-Z-]*' $(1)/run.log | tail -n 1 | cut -c 10-
EQUIV_DIFFERENT := NOT-EQUIVALENT

# The output at which a run found the designs different
equiv_difference = grep -h -o 'Found difference for PO: [^ ]*' $(1)/run.log | tail -n 1 | cut -c 26-

# Waves of the input sequence that makes a run's designs differ: the file in the run's folder, the output that its
# first line names and its number of time steps
EQUIV_TRACE := difference.vcd
equiv_trace_port = sed -n '1s/^\$$comment eqcheck: a difference at \([^ ]*\) \$$end$$/\1/p' $(1)/$(EQUIV_TRACE)
equiv_trace_steps = grep -c '^\#[0-9]' $(1)/$(EQUIV_TRACE)

comma := ,
empty :=
space := $(empty) $(empty)
