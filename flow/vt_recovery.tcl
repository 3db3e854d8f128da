# Vt recovery on the routed database
#
# Logic cells off the clock network take the RVT twin of their master where the
# slow corner's setup slack through them allows, and SLVT cells the LVT twin.
# The twins share every pin and wire shape and differ only in the implant
# layers, so the wiring stays as routed. Flip-flops and clock gates keep their
# Vt: an RVT flip-flop takes about a third more energy at its clock pin than
# the LVT one. Spare cells keep theirs too, for the metal fixes.
#
# Swaps go in rounds from the most slack down. After each round the cells of
# that round whose slack fell below the margin, or whose net broke a slew or
# capacitance limit, take their master back.

set vt_margin_ps $::env(VT_RECOVERY_MARGIN_PS)
set vt_rounds {300 200 140 100 70 50}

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

# Candidates: logic cells with a liberty twin, off the clock network
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^(DFF|SDF|ICG|TIE|TAP|FILL|DECAP)} $name]} {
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

set before_violators [electrical_violators]
set masters_before {}
foreach candidate $candidates {
  set inst [lindex $candidate 0]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set swapped_total 0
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
  for {set pass 0} {$pass < 4} {incr pass} {
    set violators [electrical_violators]
    set kept {}
    set back 0
    foreach item $round {
      lassign $item inst outputs old
      set plain [string map {\\ {}} [$inst getName]]
      if {[cell_slack $outputs] < $vt_margin_ps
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
  puts [format "Vt recovery: round at %d ps, %d swapped, %d taken back, worst setup %.1f ps" \
    $threshold [llength $round] $reverted [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Cells by Vt after recovery
set counts {}
foreach candidate $candidates {
  dict incr counts [vt_of [[[lindex $candidate 0] getMaster] getName]]
}
puts "Vt recovery: $swapped_total swaps kept; candidates now by Vt: $counts"
