# Simulator commands of the power breakdown (scripts/power.mk)

# The bench on a netlist, built with SAIF output of every net that the
# netlist declares. Unknown values start random and seeded, because most
# flip-flops have no reset pin.
POWER_TRACE_CONFIG := tools/power_trace.vlt

# $(call power_sim_build,DIR,TOP,FILES,LOG)
power_sim_build = poppy verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps --x-initial unique --x-assign unique -j $(THREADS) --top-module $(2) -Mdir $(1) -o sim \
	$(POWER_TRACE_CONFIG) $(3) > $(4) 2>&1

# $(call power_sim_run,BINARY,PLUSARGS,LOG)
power_sim_run = $(1) $(2) +verilator+rand+reset+2 +verilator+seed+1 > $(3) 2>&1
