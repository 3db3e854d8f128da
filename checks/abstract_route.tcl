# Router check of the LEF abstract in a scratch top

proc fail {message} {
  puts "check-abstract-route: FAIL: $message"
  exit 1
}

set design $::env(DESIGN)
set abstract $::env(CHECK_ABSTRACT)
set work $::env(CHECK_DIR)
file mkdir $work
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $abstract] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

set_thread_count $::env(LAYOUT_THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $abstract

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  fail "$abstract has no macro $design"
}

# Top netlist: one port per signal pin, buses kept whole
set ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $ports $bus]} {
      lassign [dict get $ports $bus] direction low high
      dict set ports $bus [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
      dict set ports $bus [list $direction $bit $bit]
    }
  } else {
    dict set ports $name [list $direction {} {}]
  }
}
if {[dict size $ports] == 0} {
  fail "$abstract has no signal pin"
}
set netlist [file join $work ${design}_abstract_top.v]
set handle [open $netlist w]
puts $handle "module ${design}_abstract_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction low high
  puts $handle [expr {$low eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
puts $handle "  $design u_block ([join [lmap name [dict keys $ports] {format {.%s(%s)} $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design ${design}_abstract_top

# Floorplan
#
# The margin is a whole number of 0.576 um, the common period of the M1 to M7
# tracks, so that the block's pins stay on the top's tracks.
set margin [expr {4 * 576 * $dbu / 1000}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
set um [expr {1.0 / $dbu}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]] \
  -core_area [list [expr {$margin * $um}] [expr {$margin * $um}] \
    [expr {($die_width - $margin) * $um}] [expr {($die_height - $margin) * $um}]]
source $::env(TRACKS_TCL)

set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setOrient R0
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

# Top ports: each block pin's shape moved out to the top's edge, on the
# same layer and track
set pins {}
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set x1 [expr {[$box xMin] + $margin}]
      set y1 [expr {[$box yMin] + $margin}]
      set x2 [expr {[$box xMax] + $margin}]
      set y2 [expr {[$box yMax] + $margin}]
      if {[$box xMin] == 0} {
        set port [list 0 $y1 [expr {$x2 - $x1}] $y2]
      } elseif {[$box xMax] == $block_width} {
        set port [list [expr {$die_width - ($x2 - $x1)}] $y1 $die_width $y2]
      } elseif {[$box yMin] == 0} {
        set port [list $x1 0 $x2 [expr {$y2 - $y1}]]
      } elseif {[$box yMax] == $block_height} {
        set port [list $x1 [expr {$die_height - ($y2 - $y1)}] $x2 $die_height]
      } else {
        fail "pin [[$iterm getMTerm] getName] is not on the block's edge"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$port
      $bpin setPlacementStatus FIRM
      set spacing [$layer getSpacing]
      set clearance [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      dict set pins [$net getName] [list [$layer getName] [list $x1 $y1 $x2 $y2] $port $clearance]
    }
  }
}
puts "Abstract route: [dict size $pins] signal pins, top die [format {%.3f x %.3f} \
  [expr {$die_width * $um}] [expr {$die_height * $um}]] um"

# Route
set_routing_layers -signal M2-M7
set start [clock milliseconds]
if {[catch {pin_access} message]} {
  fail "unreachable pins, pin access stopped: $message"
}
if {[catch {global_route -congestion_report_file [file join $work congestion.rpt]} message]} {
  fail "global route: $message"
}
set drc_file [file join $work drc.rpt]
file delete $drc_file
detailed_route -output_drc $drc_file
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
write_def [file join $work ${design}_abstract_top.def]

# Violations
if {![file exists $drc_file]} {
  fail "no violation report $drc_file"
}
set handle [open $drc_file]
set report [read $handle]
close $handle
set violations [regexp -all -line {^violation type:} $report]

# Wires and pins against the obstruction
#
# The router forgives a wire over the block's obstruction where the wire
# also lies on the block's pin, and it measures no spacing from an obstruction
# edge that the pin shares, so a pin buried in the obstruction still gets an
# access point and a clean route. A chip router may take the obstruction as
# drawn. So we count a pin as unreachable when the top's wire to it crosses
# the obstruction or when the obstruction comes within the layer's spacing
# of the pin. A net counts as routed when its wire overlaps or abuts both the
# block's pin and the top's port.
proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  return $shapes
}

set unrouted {}
set buried {}
set crowded {}
dict for {name pin} $pins {
  lassign $pin layer pin_box port_box clearance
  if {[dict exists $obstructions $layer]} {
    foreach obstruction [dict get $obstructions $layer] {
      if {[overlaps $clearance $obstruction]} {
        lappend crowded $name
        break
      }
    }
  }
  set shapes [wire_shapes [$block findNet $name]]
  set on_pin 0
  set on_port 0
  set crossing 0
  foreach item $shapes {
    lassign $item shape_layer box
    if {$shape_layer eq $layer} {
      set on_pin [expr {$on_pin || [touches $box $pin_box]}]
      set on_port [expr {$on_port || [touches $box $port_box]}]
    }
    if {[dict exists $obstructions $shape_layer]} {
      foreach obstruction [dict get $obstructions $shape_layer] {
        if {[overlaps $box $obstruction]} {
          set crossing 1
          break
        }
      }
    }
  }
  if {!$on_pin || !$on_port} {
    lappend unrouted $name
  }
  if {$crossing} {
    lappend buried $name
  }
}

puts [format "Abstract route: %d pins, %d unrouted, %d reached only through the obstruction,\
  %d within a spacing of it, %d violations, %.1f s" \
  [dict size $pins] [llength $unrouted] [llength $buried] [llength $crowded] $violations $seconds]
set faults {}
set unreachable {}
if {[llength $buried] > 0} {
  lappend unreachable "[llength $buried] wires cross the block's obstruction ([lrange $buried 0 4])"
}
if {[llength $crowded] > 0} {
  lappend unreachable "[llength $crowded] pins lie within their layer's spacing of the obstruction ([lrange $crowded 0 4])"
}
if {[llength $unreachable] > 0} {
  lappend faults "unreachable pins: [join $unreachable {, }]"
}
if {[llength $unrouted] > 0} {
  lappend faults "[llength $unrouted] pins not routed ([lrange $unrouted 0 4])"
}
if {$violations > 0} {
  lappend faults "$violations violations after detailed route ($drc_file)"
}
if {[llength $faults] > 0} {
  fail [join $faults "; "]
}
puts "check-abstract-route: PASS"
