# Nardoo-MCB, functional mode of the 1.5 GHz speed grade (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
set core_period 666.666
create_clock -name core_clk -period $core_period [get_ports clk]
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry twice the derate.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Function: scan shift is off, so every scan flip-flop loads its data input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, once the tree is built.
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# core_clk: ingress stream
set ingress_in [get_ports {s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -max 320 $ingress_in
set_input_delay {*}$core_edge -min 0 $ingress_in
set_output_delay {*}$core_edge -max 320 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# core_clk: carrier ports
set carrier_in [get_ports {car*_req car*_profile car*_credit}]
set carrier_out [get_ports {car*_data car*_valid car*_sof car*_eof car*_ready}]
set_input_delay {*}$core_edge -max 390 $carrier_in
set_input_delay {*}$core_edge -min 0 $carrier_in
set_output_delay {*}$core_edge -max 356 $carrier_out
set_output_delay {*}$core_edge -min 0 $carrier_out

# core_clk: scan chains 0 to 14, a fifth of the period each way
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_edge -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# apb_clk: APB
set apb_in [get_ports {paddr psel penable pwrite pwdata}]
set apb_out [get_ports {prdata pready pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# apb_clk: scan chain 15, a fifth of the period each way
set_input_delay {*}$apb_edge -max [expr {0.2 * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max [expr {0.2 * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# The resets are asynchronous and reach only the clear pins of their synchronizers. They are bounded
# to one core cycle instead of timed, and the synchronizer takes care of removal.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The reset tree behind each synchronizer's last flip-flop is an ordinary single-cycle path.

# The APB and core clocks are asynchronous. The handshake holds address, data and read data stable
# while its request is up and samples them two synchronizer stages later, so every path between the
# clocks is bounded to one core cycle instead of timed.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
