`verilator_config
// Cell and macro models stay out of the activity file, which then holds the netlist's own nets alone.
tracing_off -file "*cells.v"
tracing_off -file "*asap7_cells.sv"
tracing_off -file "*models/*.sv"
