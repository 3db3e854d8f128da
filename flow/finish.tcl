# Fill, final checks, sign-off files and timing at each mode and corner

set ::timing_corners {slow fast}
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 5_route_eco.odb]
source_for_stack $::env(RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [layout_path reports]
file mkdir $report_dir

# Fill
#
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. The half-site filler closes every gap, and each Vt's
# implant takes fillers of its own.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[[ord::get_db] findMaster FILLER_ASAP7_75t_R] ne "NULL"} {
  lappend fillers FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
filler_placement $fillers
global_connect

# Every site of every row taken
set row_gaps 0
set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict incr used [$box yMin] [$box dx]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken [expr {[dict exists $used [$box yMin]] ? [dict get $used [$box yMin]] : 0}]
  dict set used [$box yMin] [expr {$taken - [$box dx]}]
}
dict for {y left} $used {
  if {$left != 0} {
    incr row_gaps
  }
}
puts "Fill: $row_gaps row lines with cells not matching their row length"

# Checks
check_placement -verbose

# every supply shape and pin joined to its net's grid
check_power_grid -net VDD
check_power_grid -net VSS
set wiring_faults [check_wiring]
set drc_file [file join $report_dir 6_final_drc.rpt]
detailed_route -check_only -output_drc $drc_file
set violations [drc_count $drc_file]
puts "Final checks: $row_gaps unfilled row lines, $wiring_faults wiring faults, $violations router violations"

# Sign-off files, written before extraction
write_checkpoint_files 6_final
write_verilog [layout_path 6_final.v]

# Timing at each mode and corner, on extracted wires
# Shorts that the router left would stop extraction, and the figures are
# wanted all the same; the shorts stand in the violation count above.
set spef [layout_path 6_final.spef]
extract_to_spef $spef

# Clock tree pins against the tree's slew target at each corner, with the
# worst pin: every pin over half the target is listed, clock pins kept
set clock_slew 60
set slew_report [open [file join $report_dir 6_final_clock_slew.rpt] w]
proc clock_tree_slews {corner} {
  set_max_transition [expr {$::clock_slew / 2}] -clock_path [all_clocks]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner
  set text [sta::redirect_string_end]
  set worst 0.0
  set worst_pin ""
  set over 0
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" ? $name ni $sources : ![sta::is_clock $pin]} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $::clock_slew} {
      incr over
    }
  }
  return [list $worst $worst_pin $over]
}

set slack {}
foreach mode {func shift} {
  read_routed_timing $spef $::env(SDC_[string toupper $mode]) 0
  lappend slack {*}[corner_slack 6_final $mode]
  foreach corner {slow fast} {
    lassign [clock_tree_slews $corner] worst worst_pin over
    puts $slew_report [format "%s %s: worst clock tree pin %.1f ps at %s, %d pins over %d ps" \
      $mode $corner $worst $worst_pin $over $clock_slew]
  }
  foreach corner {slow fast} {
    foreach side {max min} {
      set name [expr {$side eq "max" ? "setup" : "hold"}]
      report_checks -path_delay $side -scenes $corner -group_path_count 20 -fields {slew capacitance fanout} \
        > [file join $report_dir 6_final_${mode}_${corner}_${name}.rpt]
    }
  }
}

close $slew_report
puts [exec cat [file join $report_dir 6_final_clock_slew.rpt]]

report_design_area

# Port buffers after every repair
set unbuffered [unbuffered_ports]
set farthest 0.0
foreach bterm [signal_ports] {
  set buffer [port_buffer $bterm]
  if {$buffer ne ""} {
    set farthest [expr {max($farthest, [pin_distance $bterm $buffer])}]
  }
}
puts [format "Ports without a buffer: %d %s; farthest buffer %.1f um from its pin" \
  [llength $unbuffered] $unbuffered $farthest]

set handle [open [file join $report_dir 6_final_slack.tsv] w]
puts $handle "stage\tmode\tcorner\tsetup_worst_ps\tsetup_tns_ps\thold_worst_ps\thold_tns_ps"
puts $handle [join $slack "\n"]
puts $handle "# unfilled row lines $row_gaps, wiring faults $wiring_faults, router violations $violations"
close $handle

# A failed check is written down here and judged by sign-off; the GDS and
# the views still follow from this database.
if {$row_gaps > 0 || $wiring_faults > 0 || $violations > 0} {
  puts "Final checks FAILED: $row_gaps unfilled row lines, $wiring_faults wiring faults, $violations router violations"
}
