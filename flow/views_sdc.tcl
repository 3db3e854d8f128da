# Hand-off constraints of one mode, written from the routed layout
#
# The project's SDC takes its port references from at_mean_arrival, a
# procedure of the sign-off command that integration does not have. Here the
# SDC is read on the final database as the flow reads it, and then run once
# more, command by command, in an interpreter whose SDC commands write
# themselves out with every value resolved. The reference goes in as a
# register clock pin of the final netlist, and every comment is kept where it
# stood, so each exception keeps its reason.

set ::timing_corners {slow typical fast}
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]
source_for_stack $::env(RC_TCL)

set mode $::env(VIEW_MODE)
set source_sdc $::env(SDC_[string toupper $mode])
read_routed_timing [layout_path 6_final.spef] $source_sdc 0

set corner_labels {slow SS typical TT fast FF}

# Clock arrival at a pin, {early late} in ps, from the timer's own report
proc clock_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] at $corner:\n$text"
  }
  return [list $early $late]
}

# Recording interpreter
#
# Object queries return their own text, so a command prints as it would be
# typed. A command that the recorder does not know stops the run rather than
# being left out.
set output {}
set tokens {}
interp create -safe recorder
recorder eval {set ::clock_tree_built 1}

proc word {text} {
  if {[dict exists $::tokens $text]} {
    return $text
  }
  if {$text ne "" && [regexp {^[-A-Za-z0-9_.*/:]+$} $text]} {
    return $text
  }
  return "{[join $text { }]}"
}

proc record {command args} {
  lappend ::output [join [concat $command [lmap arg $args {word $arg}]] " "]
  return ""
}

proc query {command args} {
  set token "\[[join [concat $command [lmap arg $args {word $arg}]] { }]\]"
  dict set ::tokens $token 1
  return $token
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_driving_cell
    set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout} {
  recorder alias $command record $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers} {
  recorder alias $command query $command
}

# The sign-off command's SDC procedures are the one file that the SDC may
# source.
proc skip_source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "$::source_sdc sources $path, which the hand-off constraints cannot follow"
  }
  return ""
}
recorder alias source skip_source

# One reference pin for every corner
#
# at_mean_arrival picks the register clock pin nearest the mean arrival
# afresh in each session, and sign-off times one corner a session, so its pin
# differs from corner to corner, and two pins with the same mean can differ by
# half a picosecond early or late. An SDC names one pin: the register whose
# early and late arrivals lie nearest those of the pin that at_mean_arrival
# gives at each corner alone. The arrivals go into the file too, for a top
# that times the block through its timing model.
proc reference_pin {clock} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "at_mean_arrival's ::clock_arrival::sinks is missing in this tool"
  }
  set sinks [::clock_arrival::sinks $clock]
  if {[dict size $sinks] == 0} {
    error "no register of $clock has a propagated clock on this layout"
  }

  # at_mean_arrival's pin of each corner alone, and the pins near the mean at all
  set offsets {}
  foreach {corner label} $::corner_labels {
    set pins [dict get $sinks $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap {pin time} $pins {
      list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]]]
    set own [lindex $ranked 0 2]
    dict set own_pins $corner [list [get_full_name $own] {*}[clock_arrival $own $clock $corner]]
    foreach row $ranked {
      dict lappend offsets [lindex $row 2] [lindex $row 0]
    }
  }
  set candidates [lrange [lsort -real -index 0 [lmap {pin values} $offsets {
    list [tcl::mathfunc::max {*}$values] $pin}]] 0 199]

  set best ""
  foreach row $candidates {
    set pin [lindex $row 1]
    set gap 0.0
    set times {}
    foreach {corner label} $::corner_labels {
      lassign [dict get $own_pins $corner] name early late
      lassign [clock_arrival $pin $clock $corner] pin_early pin_late
      dict set times $corner [list $pin_early $pin_late]
      set gap [expr {max($gap, abs($pin_early - $early), abs($pin_late - $late))}]
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $pin $times]
    }
  }
  lassign $best gap pin times
  set name [get_full_name $pin]

  lappend ::output "# $clock: at_mean_arrival gives these pins at SS, TT and FF, each timed alone:"
  foreach {corner label} $::corner_labels {
    lappend ::output "#   $label [lindex [dict get $own_pins $corner] 0]"
  }
  lappend ::output [format "# and this file names %s, whose clock arrives within %.2f ps of theirs," $name $gap]
  lappend ::output "# early and late. Clock arrival there, early/late, and the mean of the registers (ps):"
  foreach {corner label} $::corner_labels {
    lassign [dict get $times $corner] early late
    lappend ::output [format "#   %s %.1f/%.1f, mean %.1f" $label $early $late \
      [::clock_arrival::mean [dict get $sinks $corner]]]
  }
  dict set ::arrivals $clock $times
  return [list -clock $clock -reference_pin [query get_pins $name]]
}
recorder alias at_mean_arrival reference_pin

# A figure of one corner cannot stand in a file for every corner.
proc corner_figure {clock args} {
  error "$::source_sdc uses mean_clock_arrival $clock, which gives one corner's figure"
}
recorder alias mean_clock_arrival corner_figure

# Replay of the source SDC. In a top's flavour (a corner name) the reference
# register's arrival is added to each budget, for a wrapper around the timing
# model whose clock port is driven as the block's is.
set flavour block
set arrivals {}

proc top_delay {command args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  if {![dict exists $::arrivals $clock]} {
    return [record $command {*}$args]
  }
  lassign [dict get $::arrivals $clock $::flavour] early late
  set output [expr {$command eq "set_output_delay"}]
  set sides 0
  foreach side {-max -min} shift [list [expr {$output ? -$early : $late}] [expr {$output ? -$late : $early}]] {
    set at [lsearch -exact $args $side]
    if {$at >= 0} {
      lset args [expr {$at + 1}] [format %.4f [expr {[lindex $args [expr {$at + 1}]] + $shift}]]
      incr sides
    }
  }
  if {$sides != 1} {
    error "$command needs exactly one of -max and -min here: $args"
  }
  return [record $command {*}$args]
}

proc replay {} {
  set handle [open $::source_sdc]
  set source_lines [split [string trimright [read $handle]] "\n"]
  close $handle
  set lines {}
  set command ""
  foreach line $source_lines {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      if {$line ne "" || [lindex $lines end] ne ""} {
        lappend lines $line
      }
      continue
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set ::output {}
    if {[catch {recorder eval $command} message]} {
      error "$::source_sdc: '[string trim $command]' failed in the recorder: $message"
    }
    if {[llength $::output] == 0 && [lindex $lines end] eq ""} {
      set lines [lrange $lines 0 end-1]
    }
    lappend lines {*}$::output
    set command ""
  }
  if {$command ne ""} {
    error "$::source_sdc ends inside a command"
  }
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "Written: $path"
}

set lines [replay]
set sdc [file join $::env(VIEWS_DIR) $::env(DESIGN)_$mode.sdc]
write_lines $sdc [list \
  "# Generated by flow/views_sdc.tcl from $source_sdc on [layout_path 6_final.odb]." \
  "# It sources nothing and names the reference pins of the final netlist." \
  [lindex $lines 0] "" "set sdc_version 2.1" "set_units -time ps -capacitance fF" {*}[lrange $lines 1 end]]

# The top's budgets at each corner, for the timing model's comparison
if {[info exists ::env(VIEW_TOP_DIR)]} {
  file mkdir $::env(VIEW_TOP_DIR)
  recorder alias at_mean_arrival list -clock
  recorder alias set_input_delay top_delay set_input_delay
  recorder alias set_output_delay top_delay set_output_delay
  foreach corner {slow typical fast} {
    set flavour $corner
    set lines [replay]
    write_lines [file join $::env(VIEW_TOP_DIR) top_${mode}_$corner.sdc] [list \
      "# Generated by flow/views_sdc.tcl from $source_sdc: budgets at the ports of a wrapper" \
      "# around the timing model at [dict get $corner_labels $corner], with the reference register's arrival added" \
      {*}$lines]
  }
}
