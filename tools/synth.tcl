# Synthesis of nardoo_mcb with gatesyn at the slow corner
#   gatesyn tools/synth.tcl OUT_DIR ENGINES THREADS PLATFORM_DIR SDC STAGES RTL_FILES..

if {[llength $argv] < 7} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR ENGINES THREADS PLATFORM_DIR SDC STAGES RTL_FILES.."
}
lassign $argv out engines threads platform sdc stages
set rtl [lrange $argv 6 end]
set slvt_limit 0.25
file mkdir $out
set_thread_count $threads

# libraries: LVT and SLVT at SS (0.63 V, 100 C), the macros' typical views last
set nldm $platform/lib/NLDM
foreach vt {L SL} {
    read_liberty [list \
        $nldm/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $nldm/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $nldm/fakeregfile_128x64.lib $nldm/fakeram7_256x32.lib]

# seven-layer stack for the wire estimate
read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram7_256x32.lef]
flow_source $platform/setRC.tcl

# Cells that the scan swap can't follow are barred: DFFHQx4 has no scan twin, and SDFH, the
# latches and the falling-edge flops are not wanted from synthesis. The asynchronous flop stays
# for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL* SDF*}

# A price on SLVT leakage keeps the SLVT share low, so that repair in the layout has room under its
# limit. 5% of derate on top of the constraints' leaves room for what placement and routing lose.
set_layout_estimate -figures {leak_price 0.1 derate 0.05}

# registers as written, stored with the RTL's polarity, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart in names, logic is optimised across them
set_keep_hierarchy -all -across

read_rtl -top nardoo_mcb -parameter ENGINES=$engines $rtl
read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the mean clock arrival at the registers, not from the clock's port, so
# the tree's depth must not be charged to the ports: a zero network latency ends the tree estimate.
set_clock_latency 0 [all_clocks]

# The RTL's clock gates stay, an always-enabled one too. No gates are inferred, because an inferred
# gate would have its test enable tied low and stop its registers from shifting.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Release 1.3 gates registers that hold their value. The gate's enable is the registers' own load condition, their
# synchronous reset included; the layout's scan stage ties each new gate's test enable to scan_en.
set power {}
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# A weight on power lets bits with enables of their own share one gate and keep their multiplexers, as the engines'
# slot bytes do, which no gate of one enable covers.
if {[info exists ::env(SYNTH_POWER_WEIGHT)] && $::env(SYNTH_POWER_WEIGHT) ne ""} {
    set power [list -power $::env(SYNTH_POWER_WEIGHT)]
}

if {$stages} {
    file delete -force $out/stages
    synthesize -stages $out/stages {*}$power
} else {
    synthesize {*}$power
}

# flat netlist, instance names led by their unit's path, and reports
write_netlist -flat -paths $out/nardoo_mcb.v
report_results > $out/results.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage > $out/cell_usage.rpt

# cells per unit, by the first part of each instance name
set units [dict create]
set total 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    if {[string match fake* $master]} {
        incr macros
        continue
    }
    dict incr units $unit
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set table "unit\tcells\n"
foreach unit [lsort -dictionary [dict keys $units]] {
    append table "$unit\t[dict get $units $unit]\n"
}
append table "total\t$total\nmacros\t$macros\nslvt\t$slvt\n"
set channel [open $out/cells.tsv w]
puts -nonewline $channel $table
close $channel
puts -nonewline $table

set share [expr {$total ? double($slvt) / $total : 0.0}]
puts [format "SLVT share %.1f%% of %d cells (limit %.0f%%)" [expr {100 * $share}] $total [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
    error "SLVT share over the limit: raise leak_price"
}
