# Clock edges and port registers at the typical corner, where sign-off
# judges them: slew at the register clock pins (60 ps) and the clock arrival
# at each register on a port path against the mean (30 ps)

set ::timing_corners {typical}
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]
source_for_stack $::env(RC_TCL)

set report_dir [layout_path reports]
set slew_limit 60
set arrival_limit 30

# Registers on port paths: the ends of input paths and the starts of output
# paths, macros and clock gates aside, against the mean arrival of the clock's
# registers
proc midway_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
proc timed_register {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    return 0
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 0
    }
  }
  return 1
}
proc report_port_registers {mode} {
  set port_clock_pins {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_clock]} {
      dict set port_clock_pins [get_full_name $pin] $pin
    }
  }
  foreach clock {core_clk apb_clk} {
    set mean [mean_clock_arrival $clock]
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    dict for {name pin} $port_clock_pins {
      if {![timed_register $pin] || [get_property [lindex [get_property $pin clocks] 0] name] ne $clock} {
        continue
      }
      set offset [expr {abs([midway_arrival $pin] - $mean)}]
      incr count
      if {$offset > $::arrival_limit} {
        incr over
      }
      if {$offset > $worst} {
        set worst $offset
        set worst_pin $name
      }
    }
    puts $::report [format "%s %s: %d port registers, mean arrival %.1f ps, farthest %.1f ps off (%s), %d over %d ps" \
      $mode $clock $count $mean $worst $worst_pin $over $::arrival_limit]
  }
}

set report [open [file join $report_dir 6_final_typical.rpt] w]
foreach mode {func shift} {
  read_routed_timing [layout_path 6_final.spef] $::env(SDC_[string toupper $mode]) 0
  set line [lindex [corner_slack 6_final $mode] 0]
  lassign [split $line "\t"] stage mode corner setup_worst setup_tns hold_worst hold_tns
  puts $report "$mode typical: setup WNS $setup_worst ps, TNS $setup_tns ps; hold WNS $hold_worst ps, TNS $hold_tns ps"
  report_port_registers $mode
}

# Register clock pins
set worst 0.0
set worst_pin ""
set over 0
set pins [all_registers -clock_pins]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr over
  }
}
puts $report [format "clock pin slew: worst %.1f ps at %s, %d of %d register clock pins over %d ps" \
  $worst $worst_pin $over [llength $pins] $slew_limit]

# Every pin of the trees, buffers and gates included
set_max_transition $slew_limit -clock_path [all_clocks]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set tree_over [regexp -all -line {\(VIOLATED\)} $text]
puts $report "clock tree pins over $slew_limit ps: $tree_over"

close $report
puts [exec cat [file join $report_dir 6_final_typical.rpt]]
