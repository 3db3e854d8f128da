# Timing views, wire values and thread count shared by every stage

set_thread_count $::env(LAYOUT_THREADS)

# Slow corner alone, unless the stage names its corners first (slow and fast
# for the repairs after the clock tree)
if {[info exists ::timing_corners]} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
  }
}

# Run a kit script line by line, leaving out the lines that name M8, M9, V7 or
# V8: the seven-layer stack has none of them, and the kit's scripts still do.
proc source_for_stack {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {\m(M8|M9|V7|V8|V9|Pad)\M} $line]} {
      continue
    }
    uplevel #0 $line
  }
}

proc layout_path {name} {
  return [file join $::env(LAYOUT_DIR) $name]
}

proc write_checkpoint_files {stage} {
  write_db [layout_path $stage.odb]
  write_def [layout_path $stage.def]
}

# Constraints behind a built tree
#
# The port budgets follow the tree only once the SDC is read again with the
# tree in place. For repair, scan_en is left free: the shift SDC holds it at 1,
# and with SE held at 1 the timer passes no edge through the clock gates, so
# the scan paths behind them would get no hold repair.
proc read_tree_constraints {sdc {scan_free 1}} {
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$scan_free} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Extracted parasitics as sign-off reads them
#
# The wires are extracted once, written as SPEF and read for each corner.
# The port budgets count from the mean clock arrival, which the constraints
# take from the timing at hand, so they are read after the parasitics; the
# SPEF is then read again, because a load that the constraints set after it
# is timed wrongly until then.
proc extract_to_spef {path} {
  extract_parasitics -allow_connection_faults \
    -ext_model_file [file join [file dirname $::env(RC_TCL)] rcx_patterns.rules]
  write_spef $path
}

proc read_corner_spef {path} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $path
  }
}

proc read_routed_timing {path sdc {scan_free 1}} {
  read_corner_spef $path
  read_tree_constraints $sdc $scan_free
  read_corner_spef $path
}

# Estimated parasitics, with the constraints read in between for the same
# reason
proc read_estimated_timing {kind sdc {scan_free 1}} {
  estimate_parasitics $kind
  read_tree_constraints $sdc $scan_free
  estimate_parasitics $kind
}

# Wiring faults
#
# The router can leave a dead end or an open behind (check_wiring). The nets
# that it names lose their wires and are routed again; returns the faults
# that remain.
proc mend_wiring {drc_file} {
  lassign [wiring_faults] faults text
  if {$faults == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^([A-Za-z]+) (\S+) (M\d+) \(} $line -> kind name layer]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        dict set nets $name $net
      }
    }
  }
  if {[dict size $nets] == 0} {
    puts "Wiring: $faults faults on no net that could be found"
    return $faults
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Wiring: [dict keys $nets] routed again"
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
  return [lindex [wiring_faults] 0]
}

# Router violations left after detailed routing: the nets that the report
# names lose their wires and are routed again, while the count falls. The
# router stops once its own count no longer falls, around a crowded block
# edge, and a fresh route of those nets alone gets round it.
proc reroute_violations {drc_file} {
  set block [ord::get_db_block]
  set count [drc_count $drc_file]
  for {set round 0} {$round < 3 && $count > 0} {incr round} {
    set handle [open $drc_file]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    if {[dict size $nets] == 0} {
      break
    }
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Detailed route: $count violations, [dict size $nets] nets routed again"
    detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
    detailed_route -check_only -output_drc $drc_file
    set last $count
    set count [drc_count $drc_file]
    if {$count >= $last} {
      break
    }
  }
  return $count
}

proc wiring_faults {} {
  sta::redirect_string_begin
  set faults [check_wiring -verbose]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  return [list $faults $text]
}

# Port buffers
#
# A port is buffered where an input has buffers alone for loads, or an output
# has a buffer for its driver; port_buffer returns the buffer nearest the pin,
# or nothing. Before the tree, the clock inputs are left out.
proc is_buffer_inst {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc pin_distance {bterm inst} {
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  return [expr {(abs([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) \
    + abs([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax])) / 2.0 \
    / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_buffer {bterm} {
  set net [$bterm getNet]
  set buffers {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![is_buffer_inst [$iterm getInst]]} {
        return ""
      }
      lappend buffers [$iterm getInst]
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer_inst [$driver getInst]]} {
      lappend buffers [$driver getInst]
    }
  }
  set nearest ""
  foreach buffer $buffers {
    if {$nearest eq "" || [pin_distance $bterm $buffer] < [pin_distance $bterm $nearest]} {
      set nearest $buffer
    }
  }
  return $nearest
}

proc signal_ports {{skip_clocks 0}} {
  set clock_ports {}
  if {$skip_clocks} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
      }
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL" && [$bterm getSigType] ni {POWER GROUND}
        && ![dict exists $clock_ports [$bterm getName]] && [switching_port $bterm]} {
      lappend ports $bterm
    }
  }
  return $ports
}

# An input that drives nothing and an output tied to a constant never switch.
proc switching_port {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return 1
      }
    }
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc unbuffered_ports {{skip_clocks 0}} {
  set found {}
  foreach bterm [signal_ports $skip_clocks] {
    if {[port_buffer $bterm] eq ""} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Cells barred from the clock tree stage on, where the flow's settings name
# them, such as the larger clock gates, which the tree builder would
# otherwise take for gates with many sinks
proc set_tree_dont_use {} {
  if {[info exists ::env(TREE_DONT_USE)] && $::env(TREE_DONT_USE) ne ""} {
    set_dont_use $::env(TREE_DONT_USE)
  }
}

# Timing repair, with delay cells for hold where the flow's settings name
# them. The cells are free for the hold repair alone, so that no setup repair
# takes one for a buffer. Hold repair sizes cells at the cost of setup slack,
# so setup is repaired once more after it.
proc repair_timing_both {hold_margin {setup 1}} {
  set cells ""
  if {[info exists ::env(HOLD_CELLS)]} {
    set cells $::env(HOLD_CELLS)
  }
  if {$cells eq ""} {
    if {$setup} {
      repair_timing -hold_margin $hold_margin
    } else {
      repair_timing -hold -hold_margin $hold_margin
    }
    return
  }
  if {$setup} {
    repair_timing -setup
  }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $cells
  if {$setup} {
    repair_timing -setup
  }
}

# Clock arrival at a register's clock pin at the fast corner, midway between
# its early and late figures (ps)
proc fast_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene fast -digits 2 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Worst and total negative slack, setup and hold, at each corner (ps)
proc corner_slack {stage {mode func}} {
  set lines {}
  foreach corner [sta::corners] {
    set name [$corner name]
    set row [list $stage $mode $name]
    foreach side {max min} {
      lappend row [format %.1f [expr {1e12 * [sta::worst_slack_scene $corner $side]}]] \
        [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]]
    }
    puts [format "Slack %s %s %s: setup WNS %s TNS %s, hold WNS %s TNS %s" {*}$row]
    lappend lines [join $row "\t"]
  }
  return $lines
}

# Markers in a router violation report
proc drc_count {path} {
  if {![file exists $path]} {
    error "no router violation report $path"
  }
  set handle [open $path]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
