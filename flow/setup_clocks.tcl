# Worst setup paths of core_clk at SS at one stage of the layout
# (SETUP_CLOCKS_STAGE: 6_final on its extracted wires, or an earlier stage on
# placement estimates), with the clock arrivals at their launch and capture
# registers, for comparing two layouts of one netlist. Times in ps.

set ::timing_corners [list slow]
source [file join [file dirname [info script]] views.tcl]
set stage $::env(SETUP_CLOCKS_STAGE)
read_db [layout_path $stage.odb]
source_for_stack $::env(RC_TCL)
if {$stage eq "6_final"} {
  read_routed_timing [layout_path 6_final.spef] $::env(SDC_FUNC) 0
} else {
  read_estimated_timing -placement $::env(SDC_FUNC) 0
}

set count $::env(SETUP_CLOCKS_COUNT)
set out [open $::env(SETUP_CLOCKS_TABLE) w]
puts $out [join {slack_ps startpoint endpoint launch_clock_ps capture_clock_ps crpr_ps data_ps setup_ps} "\t"]
set ends [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set written 0
# the path methods give seconds
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

foreach end $ends {
  if {[$end source_clk] eq "NULL" || [$end target_clk] eq "NULL"} {
    continue
  }
  if {[get_full_name [$end target_clk]] ne "core_clk" || [get_full_name [$end source_clk]] ne "core_clk"} {
    continue
  }
  set start [get_property $end startpoint]
  set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock==1"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set launch [expr {[get_property $clock_pin arrival_max_rise] * 1e-12}]
  set data [expr {[$end data_arrival_time] - $launch}]
  puts $out [join [list [ps [$end slack]] [get_full_name $start] \
    [get_full_name [get_property $end endpoint]] [ps $launch] [ps [$end target_clk_delay]] \
    [ps [$end check_crpr]] [ps $data] [ps [$end margin]]] "\t"]
  incr written
}
close $out
if {$written == 0} {
  error "no core_clk setup path read"
}
puts "wrote $written paths to $::env(SETUP_CLOCKS_TABLE)"
