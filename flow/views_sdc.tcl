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
  report_arrival -scene $corner -digits 6 $pin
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
recorder alias set_input_delay budget_delay set_input_delay
recorder alias set_output_delay budget_delay set_output_delay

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
# The budgets count from the register nearest the mean clock arrival, taken
# midway between early and late over the rising-edge registers of the clock,
# macros left out. Sign-off times one corner a session, so its pin differs
# from corner to corner, and two pins with the same mean can differ by half a
# picosecond early or late. An SDC names one pin: the register whose early
# and late arrivals lie nearest those of the three per-corner pins. The
# arrivals go into the file too, for a top that times the block through its
# timing model.
proc midpoint {times} {
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# {name {corner {early late}}} of every register of the clock
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set name [get_full_name $pin]
    foreach {corner label} $::corner_labels {
      dict set found $name $corner [clock_arrival $pin $clock $corner]
    }
  }
  return $found
}

# {score name} of the lowest score, the first name on a tie, as
# at_mean_arrival ranks registers
proc lowest {scores} {
  return [lindex [lsort -real -index 0 [lsort -index 1 [lmap {name score} $scores {list $score $name}]]] 0]
}

# Registers at the ports
#
# From release 1.3 the reference of the clocks in VIEW_PORT_REFERENCE must be
# a register that takes its data from an input, or gives it to an output,
# whose budget counts from the clock. A metal-only change may wire up a spare
# flip-flop, and its clock pin with it, so a spare never qualifies. The scan
# ports are left out, because the ends of a chain are registers of the logic
# inside.
set port_reference_clocks [expr {[info exists ::env(VIEW_PORT_REFERENCE)] ? $::env(VIEW_PORT_REFERENCE) : ""}]
set budget_ports {}

proc note_budget {command args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  dict lappend ::budget_ports $clock [lindex $args end]
  return ""
}

proc instance_of {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Clock pins of the port registers, from the clock's register clock pins
proc port_registers {clock clock_pins} {
  if {![dict exists $::budget_ports $clock]} {
    error "$::source_sdc gives $clock no port budget"
  }
  set registers {}
  foreach name $clock_pins {
    dict set registers [instance_of $name] $name
  }
  set inputs {}
  set outputs {}
  foreach token [lsort -unique [dict get $::budget_ports $clock]] {
    foreach port [uplevel #0 [string range $token 1 end-1]] {
      if {[string match scan_* [get_full_name $port]]} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }

  set found {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set instance [instance_of [get_full_name $pin]]
      if {[dict exists $registers $instance]} {
        dict set found [dict get $registers $instance] 1
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      set name [get_full_name $pin]
      if {[dict exists $registers [instance_of $name]] && [dict get $registers [instance_of $name]] eq $name} {
        dict set found $name 1
      }
    }
  }
  if {[dict size $found] == 0} {
    error "no register of $clock at its [llength $inputs] inputs and [llength $outputs] outputs"
  }
  puts "$clock: [dict size $found] registers at [llength $inputs] inputs and [llength $outputs] outputs"
  return $found
}

# Largest gap between a register's early and late arrivals and theirs
proc arrival_gap {own_pins times} {
  tcl::mathfunc::max {*}[concat {*}[lmap {corner label} $::corner_labels {
    lassign [dict get $own_pins $corner] own early late
    lassign [dict get $times $corner] pin_early pin_late
    list [expr {abs($pin_early - $early)}] [expr {abs($pin_late - $late)}]
  }]]
}

# {early late gap}: the moves of a register's budgets to theirs, to 0.01 ps,
# and the largest gap that the moves leave
proc moved_offset {own_pins times} {
  set moves {}
  set gap 0.0
  foreach index {1 2} {
    set offsets [lmap {corner label} $::corner_labels {
      expr {[lindex [dict get $own_pins $corner] $index] - [lindex [dict get $times $corner] $index-1]}
    }]
    set move [expr {round(50 * ([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets])) / 100.0}]
    lappend moves $move
    foreach offset $offsets {
      set gap [expr {max($gap, abs($offset - $move))}]
    }
  }
  return [list {*}$moves $gap]
}

proc reference_pin {clock} {
  set arrivals [register_arrivals $clock]
  if {[dict size $arrivals] == 0} {
    error "no register of $clock has a propagated clock on this layout"
  }

  # Mean arrival, and the register nearest it, at each corner
  foreach {corner label} $::corner_labels {
    set sum 0.0
    dict for {name times} $arrivals {
      set sum [expr {$sum + [midpoint [dict get $times $corner]]}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    dict set means $corner $mean
    set own [lindex [lowest [dict map {name times} $arrivals {
      expr {abs([midpoint [dict get $times $corner]] - $mean)}
    }]] 1]
    dict set own_pins $corner [list $own {*}[dict get $arrivals $own $corner]]
  }

  # Our query must pick what at_mean_arrival picks with all three corners
  # loaded, the register nearest the mean at every corner; otherwise the
  # registers or arrivals that we count are not the sign-off command's.
  set spread [dict map {name times} $arrivals {
    tcl::mathfunc::max {*}[lmap {corner label} $::corner_labels {
      expr {abs([midpoint [dict get $times $corner]] - [dict get $means $corner])}
    }]
  }]
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gives no reference pin: $words"
  }
  set theirs [get_full_name [lindex $words $at+1]]
  lassign [lowest $spread] ours
  if {![dict exists $spread $theirs] || abs([dict get $spread $theirs] - $ours) > 0.001} {
    error "at_mean_arrival $clock gives $theirs, which is not the register that we find nearest the mean\
      ([format %.4f $ours] ps at worst)"
  }

  # The one register for every corner
  set at_ports [expr {$clock in $::port_reference_clocks}]
  lassign [lowest [dict map {name times} $arrivals {
    arrival_gap $own_pins $times
  }]] gap name

  # A port register seldom lies as near theirs. Its budgets are moved by their
  # arrival less its own, early and late, midway between the corners, so that
  # they count from where sign-off's do, and we take the register that is then
  # nearest. What is left over is the offset that the checks allow.
  if {$at_ports} {
    set ports [port_registers $clock [dict keys $arrivals]]
    set candidates [dict filter $arrivals script {name times} {dict exists $ports $name}]
    lassign [lowest [dict map {name times} $candidates {
      lindex [moved_offset $own_pins $times] 2
    }]] offset name
    if {[string match spare_* $name]} {
      error "$clock: the reference register $name is a spare flip-flop, which a metal-only change may use"
    }
    if {![dict exists $ports $name]} {
      error "$clock: the reference register $name is not at the clock's ports"
    }
    set gap [arrival_gap $own_pins [dict get $arrivals $name]]
    set moves [lrange [moved_offset $own_pins [dict get $arrivals $name]] 0 1]
    dict set ::shifts $clock $moves
  }

  lappend ::output "# $clock: at_mean_arrival gives these pins at SS, TT and FF, each timed alone:"
  foreach {corner label} $::corner_labels {
    lappend ::output "#   $label [lindex [dict get $own_pins $corner] 0]"
  }
  if {!$at_ports} {
    lappend ::output [format "# and this file names %s, whose clock arrives within %.2f ps of theirs," $name $gap]
    lappend ::output "# early and late. Clock arrival there, early/late, and the mean of the registers (ps):"
  } else {
    lappend ::output "# The reference of $clock must be a register at its ports, and its budgets are moved by"
    lappend ::output [format "# their arrival less its own, %+.2f ps early and %+.2f ps late. This file names" {*}$moves]
    lappend ::output [format "# %s, %.2f ps off theirs unmoved, whose clock arrives within %.2f ps of theirs," $name $gap $offset]
    lappend ::output "# early and late, once moved. Clock arrival there, early/late, and the mean of the registers (ps):"
  }
  set times [dict get $arrivals $name]
  foreach {corner label} $::corner_labels {
    lassign [dict get $times $corner] early late
    lappend ::output [format "#   %s %.1f/%.1f, mean %.1f" $label $early $late [dict get $means $corner]]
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

# Replay of the source SDC. The budgets of a clock whose reference register
# was moved are moved with it. In a top's flavour (a corner name) the
# reference register's arrival is added to each budget, for a wrapper around
# the timing model whose clock port is driven as the block's is.
set flavour block
set arrivals {}
set shifts {}

proc budget_delay {command args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  set early 0.0
  set late 0.0
  set moved 0
  if {[dict exists $::shifts $clock]} {
    lassign [dict get $::shifts $clock] early late
    set moved 1
  }
  if {$::flavour ne "block" && [dict exists $::arrivals $clock]} {
    lassign [dict get $::arrivals $clock $::flavour] arrival_early arrival_late
    set early [expr {$early + $arrival_early}]
    set late [expr {$late + $arrival_late}]
    set moved 1
  }
  if {!$moved} {
    return [record $command {*}$args]
  }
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

# The clocks' port budgets first, for the port registers
if {[llength $port_reference_clocks] > 0} {
  recorder alias at_mean_arrival list -clock
  recorder alias set_input_delay note_budget set_input_delay
  recorder alias set_output_delay note_budget set_output_delay
  replay
  recorder alias at_mean_arrival reference_pin
  recorder alias set_input_delay budget_delay set_input_delay
  recorder alias set_output_delay budget_delay set_output_delay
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
  foreach corner {slow typical fast} {
    set flavour $corner
    set lines [replay]
    write_lines [file join $::env(VIEW_TOP_DIR) top_${mode}_$corner.sdc] [list \
      "# Generated by flow/views_sdc.tcl from $source_sdc: budgets at the ports of a wrapper" \
      "# around the timing model at [dict get $corner_labels $corner], with the reference register's arrival added" \
      {*}$lines]
  }

  # Clock paths from the clock ports, for the driving cell's delay into the
  # routed clock net that the timing model's clock pin carries as one load
  set report [file join $::env(VIEW_TOP_DIR) clock_paths_$mode.rpt]
  file delete $report
  foreach clock [all_clocks] {
    foreach corner {slow fast} {
      report_checks -path_delay max -scenes $corner -from $clock -to $clock -format full_clock_expanded \
        -fields {slew capacitance} -digits 2 >> $report
    }
  }
  puts "Written: $report"
}
