# ECO on the routed database: the last setup, hold, slew and capacitance misses
#
# The routed design is timed as sign-off times it: the wires are extracted,
# written as SPEF and read for each corner, with the constraints read after
# them. Without a miss it is passed on unchanged; with one, repair runs inside
# an incremental global route, the nets of every changed or moved cell lose
# their wires, the detailed router routes them again, and the result is
# extracted and judged anew.

set ::timing_corners {slow fast}
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 5_route.odb]
source_for_stack $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_tree_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report_dir [layout_path reports]
set drc_file [file join $report_dir 5_route_eco_drc.rpt]
set spef [layout_path 5_route_eco.spef]

# Sign-off reads hold a picosecond or two either side of this session, so
# hold is repaired to 5 ps at both corners, or to the margin that the flow's
# settings give.
set hold_margin 5
if {$::env(ECO_HOLD_MARGIN_PS) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN_PS)
}
proc setup_missed {lines} {
  foreach line $lines {
    if {[lindex [split $line "\t"] 3] < 0} {
      return 1
    }
  }
  return 0
}
proc misses {lines margin} {
  foreach line $lines {
    lassign [split $line "\t"] stage mode corner setup_worst setup_tns hold_worst hold_tns
    if {$setup_worst < 0 || $hold_worst < $margin} {
      return 1
    }
  }
  return 0
}

# Nets over a slew or capacitance limit. The router stage's hold repair can
# leave a weak delay cell at the far end of a long wire from its load, which
# the extracted wires show over the limit.
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Clock pins over the tree's 60 ps target. The tree stage sizes the clock
# drivers against estimated wires, and a long clock net can read several ps
# more once it is routed: its driver is sized up a step here.
set clock_slew 60
set clock_buffer_sizes {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend clock_buffer_sizes BUFx${size}_ASAP7_75t_L
}
proc clock_drivers_over {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net getFirstOutput] ne "NULL"} {
      dict set drivers [[$net getFirstOutput] getInst] 1
    }
  }
  return [dict keys $drivers]
}
proc size_up_clock_drivers {} {
  foreach driver [clock_drivers_over] {
    set size [lsearch $::clock_buffer_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $::clock_buffer_sizes] - 1} {
      continue
    }
    set larger [lindex $::clock_buffer_sizes [expr {$size + 1}]]
    puts "ECO: clock driver [$driver getName] sized up to $larger"
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    replace_cell [get_cells [$driver getName]] $larger
    $driver setDoNotTouch $held
  }
}

extract_to_spef $spef
read_routed_timing $spef $::env(SDC_FUNC)
set_max_transition $clock_slew -clock_path [all_clocks]
set slack [corner_slack 5_route]

set rounds 0
while {([misses [lrange $slack end-1 end] $hold_margin] || [limit_violations] > 0) && $rounds < 2} {
  incr rounds

  # Cells as they stand, to find what the repair touched
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Only new and resized cells may move in legalization. With setup met,
  # only hold is repaired, so that the rest of the routed design stays.
  global_route -start_incremental
  if {[limit_violations] > 0} {
    puts "ECO round $rounds: [limit_violations] pins over a slew or capacitance limit"
    size_up_clock_drivers
    repair_design
  }
  if {[misses [lrange $slack end-1 end] $hold_margin]} {
    repair_timing_both $hold_margin [setup_missed [lrange $slack end-1 end]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, resized or moved cells lose their wires
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $rounds: [dict size $touched] nets lose their wires"
  global_route -end_incremental

  # A pin without access point (DRT-1231) can stop the router on nets that
  # were not touched: those lose their wires too, and the route runs again.
  if {[catch {detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7} message]} {
    puts "ECO: detailed route stopped: $message"
    set again 0
    foreach name [regexp -all -inline {net \S+} $message] {
      set net [$block findNet [lindex $name 1]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
    if {$again == 0} {
      error $message
    }
    detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
  }
  mend_wiring $drc_file

  extract_to_spef $spef
  read_routed_timing $spef $::env(SDC_FUNC)
  set_max_transition $clock_slew -clock_path [all_clocks]
  lappend slack {*}[corner_slack 5_route_eco_$rounds]
}
if {$rounds == 0} {
  puts "ECO: setup met, hold above $hold_margin ps at both corners and no pin over a limit, database passed on unchanged"
} elseif {[misses [lrange $slack end-1 end] $hold_margin] || [limit_violations] > 0} {
  puts "ECO: still short after $rounds rounds, [limit_violations] pins over a limit"
}

# Vt recovery, where the flow's settings ask for it
if {$::env(VT_RECOVERY_MARGIN_PS) ne ""} {
  source [file join [file dirname [info script]] vt_recovery.tcl]
  lappend slack {*}[corner_slack 5_route_vt]
}

set wiring_faults [lindex [wiring_faults] 0]
detailed_route -check_only -output_drc $drc_file
set violations [reroute_violations $drc_file]
puts "ECO: $violations router violations, $wiring_faults wiring faults"
write_checkpoint_files 5_route_eco

set handle [open [file join $report_dir 5_route_eco_slack.tsv] w]
puts $handle "stage\tmode\tcorner\tsetup_worst_ps\tsetup_tns_ps\thold_worst_ps\thold_tns_ps"
puts $handle [join $slack "\n"]
puts $handle "# router violations $violations, wiring faults $wiring_faults"
close $handle
