# Hold on the ingress inputs of the final layout at one corner (fast or slow,
# INGRESS_HOLD_CORNER): for each port, its
# register's clock arrival against the reference of the input delay, the
# register's hold time, the delay of the hold cells on the path and of the
# rest, the delay that the hold cells must give, and how many of those cells a minimum input delay of 10 to 80 ps
# would leave out. Times in ps.

set ::timing_corners [list $::env(INGRESS_HOLD_CORNER)]
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]
source_for_stack $::env(RC_TCL)
read_routed_timing [layout_path 6_final.spef] $::env(SDC_FUNC) 0

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc is_hold {pin} {
  return [string match hold* [get_full_name [$pin instance]]]
}

set delays {10 20 40 60 80}
set out [open $::env(INGRESS_HOLD_TABLE) w]
puts $out [join [concat {port register slack_ps reference_ps clock_ps hold_time_ps uncertainty_ps hold_cells \
  hold_cells_ps other_ps need_ps} [lmap delay $delays {string cat saved_at_$delay}]] "\t"]

set ports [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set read 0
set unchecked {}
foreach port $ports {
  set ends [sta::find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0 || ![[lindex $ends 0] is_check]} {
    lappend unchecked [get_full_name $port]
    continue
  }
  set end [lindex $ends 0]

  # hold cells on the path, each with its own delay, port side first
  set points [get_property $end points]
  set cells {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [is_hold $pin] && [get_property $pin direction] eq "output"} {
      lappend cells [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  set hold_delay [expr [join [concat 0 $cells] +]]

  set slack [ps [$end slack]]
  set arrival [ps [$end data_arrival_time]]
  set required [ps [$end data_required_time]]
  set clock [ps [$end target_clk_delay]]
  set margin [ps [$end margin]]
  set crpr [ps [$end check_crpr]]

  # The input delay counts from the reference register's clock arrival: the
  # data's start less the port's own delay of 0 ps
  set reference [get_property [lindex $points 0] arrival]
  set other [expr {$arrival - $reference - $hold_delay}]
  set uncertainty [expr {$required - $clock - $margin + $crpr}]

  # A minimum input delay of D ps keeps the cells, taken from the register
  # end, whose delay still covers the need less D
  set need [expr {$required - $reference - $other}]
  set saved {}
  foreach delay $delays {
    set cover 0.0
    set kept 0
    foreach cell [lreverse $cells] {
      if {$cover >= $need - $delay} {
        break
      }
      set cover [expr {$cover + $cell}]
      incr kept
    }
    lappend saved [expr {[llength $cells] - $kept}]
  }

  set register [get_full_name [get_property $end endpoint]]
  puts $out [join [concat [list [get_full_name $port] $register [format %.2f $slack] [format %.2f $reference] \
    [format %.2f $clock] [format %.2f $margin] [format %.2f $uncertainty] [llength $cells] [format %.2f $hold_delay] \
    [format %.2f $other] [format %.2f $need]] $saved] "\t"]
  incr read
}
close $out
if {$read == 0} {
  error "no hold path read from an ingress port"
}
puts "wrote $read ports to $::env(INGRESS_HOLD_TABLE); without a hold check: [join $unchecked { }]"
