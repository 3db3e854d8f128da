# Vt recovery on the routed database
#
# Logic cells off the clock network take the RVT twin of their master where the
# slow corner's setup slack through them allows, and SLVT cells the LVT twin.
# The twins share every pin and wire shape and differ only in the implant
# layers, so the wiring stays as routed. Clock gates and flip-flops on running
# clocks keep their Vt: an RVT flip-flop takes about a third more energy at its
# clock pin than the LVT one. Spare cells keep theirs too, for the metal fixes.
#
# Swaps go in rounds from the most slack down. After each round the cells of
# that round whose slack fell below the margin, or whose net broke a slew or
# capacitance limit, take their master back. At the end the worst setup slack
# of both corners must be no lower than before the first round, or with the
# setting each, that of every corner no lower than its own before.

set vt_margin_ps $::env(VT_RECOVERY_MARGIN_PS)
set vt_flip_flops 1
set vt_fanin [expr {$::env(VT_RECOVERY_FANIN) ne ""}]
if {$::env(VT_RECOVERY_CORNERS) ni {"" each}} {
  error "Vt recovery: VT_RECOVERY_CORNERS is '$::env(VT_RECOVERY_CORNERS)', neither empty nor each"
}
set vt_each_corner [expr {$::env(VT_RECOVERY_CORNERS) eq "each"}]
set vt_rounds {300 200 140 100 70 50 35 28}

proc vt_twin {master_name vt} {
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $master_name "_ASAP7_75t_$vt" twin]} {
    return ""
  }
  return $twin
}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# setup slack through a pin, in ps as the constraints give time
proc slack_ps {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e9} {
    return 1e9
  }
  return $slack
}

# A flip-flop behind a clock gate that synthesis added is clocked only in the
# cycles in which it loads. Where the flow's settings allow it, these
# flip-flops may take RVT like logic; their slack is that at D and at QN.
proc gated_by_synthesis {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
    && [string match *clockgate* [[$driver getInst] getName]]}]
}

# Candidates: logic cells with a liberty twin, off the clock network
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^SDF} $name]} {
    if {$vt_flip_flops && [gated_by_synthesis $inst]} {
      set vt [vt_of $name]
      if {$vt ne "" && $vt ne "R"} {
        lappend candidates [list $inst [get_pins -quiet [list [$inst getName]/QN [$inst getName]/D]]]
      }
    }
    continue
  }
  if {[regexp {^(DFF|ICG|TIE|TAP|FILL|DECAP)} $name]} {
    continue
  }
  set vt [vt_of $name]
  if {$vt eq "" || $vt eq "R"} {
    continue
  }
  set outputs {}
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin is_clock] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
      lappend outputs $pin
    }
  }
  if {$on_clock || [llength $outputs] == 0} {
    continue
  }
  lappend candidates [list $inst $outputs]
}
puts "Vt recovery: [llength $candidates] candidate cells"

proc cell_slack {outputs} {
  set worst 1e9
  foreach pin $outputs {
    set slack [slack_ps $pin]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Drivers of the nets that break a slew or capacitance limit
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -format end -digits 1
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "Vt recovery: unread line of the limit report: $line"
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if {$pin ne ""} {
        continue
      }
      error "Vt recovery: no pin $pin_name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]] 1
    }
  }
  return $drivers
}

# Swapped cells on the nets of paths below the floor, as release 1.3's rounds
# take them back
proc cells_on_late_paths {floor} {
  set cells {}
  foreach end [find_timing_paths -path_delay max -slack_max $floor -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net] {
          dict set cells [string map {\\ {}} [get_full_name [get_cells -of_objects $load]]] 1
        }
      }
    }
  }
  return $cells
}

# Cells that can slow the paths below the floor
#
# An RVT input pin is 2 to 5% smaller than its LVT twin, so a swap never slows
# the cell that drives it. But the timer gives a cell's output the slowest
# transition of all its inputs, so a slower cell anywhere in the fan-in of a
# path's cells slows the path: in run 13.3 four RVT cells on the side inputs
# of an adder chain cost its path 1.7 ps. The flip-flops beside the capturing
# one on its clock net count too, since their smaller clock pins bring the
# capturing edge forward. levels counts the drivers back from the path's
# cells, and stops at registers and clock gates. With a corner given, only
# that corner's paths count.
proc cells_slowing_late_paths {floor levels {corner ""}} {
  set cells {}
  set front {}
  set scope {}
  if {$corner ne ""} {
    set scope [list -scenes $corner]
  }
  foreach end [find_timing_paths -path_delay max {*}$scope -slack_max $floor -group_path_count 2000 \
      -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && ![dict exists $cells [get_full_name $cell]]} {
        dict set cells [get_full_name $cell] 1
        dict set front [get_full_name $cell] $cell
      }
    }
    set capture [get_cells -quiet -of_objects [get_property $end endpoint]]
    foreach clock_pin [get_pins -quiet -of_objects $capture -filter "is_clock == 1"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == input"] {
        dict set cells [get_full_name [get_cells -of_objects $load]] 1
      }
    }
  }
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    dict for {name cell} $front {
      if {$level > 0 && [regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]]} {
        continue
      }
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          set source [get_cells -of_objects $driver]
          if {![dict exists $cells [get_full_name $source]]} {
            dict set cells [get_full_name $source] 1
            dict set next [get_full_name $source] $source
          }
        }
      }
    }
    set front $next
  }
  set plain {}
  foreach name [dict keys $cells] {
    dict set plain [string map {\\ {}} $name] 1
  }
  return $plain
}

# An RVT flip-flop asks for more hold at D than the LVT one
proc hold_short {inst} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    return 0
  }
  set slack [get_property [get_pins [$inst getName]/D] slack_min]
  return [expr {[string is double -strict $slack] && $slack < $::vt_hold_margin_ps}]
}
set vt_hold_margin_ps 5

# Worst setup slack of each corner (ps)
proc setup_by_corner {} {
  set slacks {}
  foreach corner [sta::corners] {
    dict set slacks [$corner name] [expr {1e12 * [sta::worst_slack_scene $corner max]}]
  }
  return $slacks
}

# The rounds keep the worst setup slack within half a picosecond of where it
# was, or at the margin
set start_wns_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_before [setup_by_corner]
set floor_ps [expr {min($vt_margin_ps, $start_wns_ps) - 0.5}]
puts [format "Vt recovery: worst setup %.1f ps before, kept above %.1f ps" $start_wns_ps $floor_ps]

set before_violators [electrical_violators]
set masters_before {}
foreach candidate $candidates {
  set inst [lindex $candidate 0]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set swapped_total 0
set kept_rounds {}
foreach threshold $vt_rounds {
  set round {}
  foreach candidate $candidates {
    lassign $candidate inst outputs
    set name [[$inst getMaster] getName]
    set vt [vt_of $name]
    if {$vt eq "R"} {
      continue
    }
    if {[cell_slack $outputs] < $threshold} {
      continue
    }
    set twin [$db findMaster [vt_twin $name [expr {$vt eq "SL" ? "L" : "R"}]]]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    lappend round [list $inst $outputs $name]
  }

  # Back off where the round cost too much
  set reverted 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set violators [electrical_violators]
    set late {}
    if {[sta::worst_slack_cmd max] * 1e12 < $floor_ps} {
      if {$vt_fanin} {
        set late [cells_slowing_late_paths $floor_ps 1]
      } else {
        set late [cells_on_late_paths $floor_ps]
      }
    }
    set kept {}
    set back 0
    foreach item $round {
      lassign $item inst outputs old
      set plain [string map {\\ {}} [$inst getName]]
      if {[cell_slack $outputs] < $vt_margin_ps || [dict exists $late $plain] || [hold_short $inst]
          || ([dict exists $violators $plain] && ![dict exists $before_violators $plain])} {
        $inst swapMaster [$db findMaster $old]
        incr back
      } else {
        lappend kept $item
      }
    }
    set round $kept
    incr reverted $back
    if {$back == 0} {
      break
    }
  }
  incr swapped_total [llength $round]
  lappend kept_rounds $round
  puts [format "Vt recovery: round at %d ps, %d swapped, %d taken back, worst setup %.1f ps" \
    $threshold [llength $round] $reverted [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Hold the worst setup slack to its start
#
# The half picosecond that the rounds allow, and what their passes did not
# reach, are taken back here: the swaps that can slow a path below the start,
# from one level of drivers back up to eight, and only where none is left
# there, whole rounds from the last one. A cell can be in two rounds, SLVT to
# LVT and later LVT to RVT, so it takes back the master that it had before the
# first round. Slack is compared in hundredths of a picosecond, so that taking
# back every swap always passes. With the setting each, every corner is held to
# its own start, and the swaps taken back are those that can slow the late
# paths of the corners below theirs.
proc corners_below_start {} {
  set below {}
  dict for {corner slack} [setup_by_corner] {
    if {round($slack * 100) < round([dict get $::setup_before $corner] * 100)} {
      lappend below $corner
    }
  }
  return $below
}
proc setup_text {} {
  set words {}
  dict for {corner slack} [setup_by_corner] {
    lappend words [format "%s %.2f ps" $corner $slack]
  }
  return [join $words ", "]
}
proc below_start {} {
  if {$::vt_each_corner} {
    return [expr {[llength [corners_below_start]] > 0}]
  }
  return [expr {round([sta::worst_slack_cmd max] * 1e14) < round($::start_wns_ps * 100)}]
}
set held 0
set levels 1
while {[below_start] && [llength $kept_rounds] > 0} {
  if {$vt_each_corner} {
    set late {}
    foreach corner [corners_below_start] {
      set late [dict merge $late [cells_slowing_late_paths [dict get $setup_before $corner] $levels $corner]]
    }
  } else {
    set late [cells_slowing_late_paths $start_wns_ps $levels]
  }
  set back 0
  set standing {}
  foreach round $kept_rounds {
    set kept {}
    foreach item $round {
      lassign $item inst outputs old
      if {[dict exists $late [string map {\\ {}} [$inst getName]]]} {
        $inst swapMaster [$db findMaster [dict get $masters_before [$inst getName]]]
        incr back
      } else {
        lappend kept $item
      }
    }
    lappend standing $kept
  }
  set kept_rounds $standing
  if {$back == 0 && $levels < 8} {
    incr levels
    continue
  }
  set what "in the fan-in of the late paths, depth $levels,"
  while {$back == 0 && [llength $kept_rounds] > 0} {
    set what "of round [llength $kept_rounds]"
    foreach item [lindex $kept_rounds end] {
      lassign $item inst outputs old
      $inst swapMaster [$db findMaster $old]
      incr back
    }
    set kept_rounds [lrange $kept_rounds 0 end-1]
  }
  incr held $back
  incr swapped_total -$back
  if {$vt_each_corner} {
    puts "Vt recovery: $back swaps $what taken back, setup [setup_text]"
  } else {
    puts [format "Vt recovery: %d swaps %s taken back, worst setup %.2f ps" \
      $back $what [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
}

# Before and after, for the stage's report and its check
set setup_after [setup_by_corner]
set handle [open [file join $report_dir 5_route_vt.tsv] w]
puts $handle "mode\tcorner\tsetup_before_ps\tsetup_after_ps"
dict for {corner before} $setup_before {
  puts $handle [format "func\t%s\t%.2f\t%.2f" $corner $before [dict get $setup_after $corner]]
}
close $handle
set end_wns_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "Vt recovery: worst setup %.2f ps before, %.2f ps after, %d swaps taken back at the end" \
  $start_wns_ps $end_wns_ps $held]
if {[below_start] && $vt_each_corner} {
  error "Vt recovery: setup [setup_text] with every swap taken back, below the start at [corners_below_start]"
} elseif {[below_start]} {
  error [format "Vt recovery: worst setup %.2f ps with every swap taken back, %.2f ps before" $end_wns_ps $start_wns_ps]
}

# Cells by Vt after recovery
set counts {}
foreach candidate $candidates {
  dict incr counts [vt_of [[[lindex $candidate 0] getMaster] getName]]
}
puts "Vt recovery: $swapped_total swaps kept; candidates now by Vt: $counts"
