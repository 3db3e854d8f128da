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
# capacitance limit, take their master back.

set vt_margin_ps $::env(VT_RECOVERY_MARGIN_PS)
set vt_flip_flops 1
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

# Swapped cells on the nets of paths below the floor. A swap also slows the
# cell that drives it, through its larger input pin, on paths that the cell's
# own slack does not show.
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

# The recovery leaves the worst setup slack where it was, or at the margin
set start_wns_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
set floor_ps [expr {min($vt_margin_ps, $start_wns_ps) - 0.5}]
puts [format "Vt recovery: worst setup %.1f ps before, kept above %.1f ps" $start_wns_ps $floor_ps]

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
  for {set pass 0} {$pass < 6} {incr pass} {
    set violators [electrical_violators]
    set late {}
    if {[sta::worst_slack_cmd max] * 1e12 < $floor_ps} {
      set late [cells_on_late_paths $floor_ps]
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
  puts [format "Vt recovery: round at %d ps, %d swapped, %d taken back, worst setup %.1f ps" \
    $threshold [llength $round] $reverted [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Cells by Vt after recovery
set counts {}
foreach candidate $candidates {
  dict incr counts [vt_of [[[lindex $candidate 0] getMaster] getName]]
}
puts "Vt recovery: $swapped_total swaps kept; candidates now by Vt: $counts"
