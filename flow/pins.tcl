# Pins
#
# Ingress on the west edge, carriers on the east edge in modem order with
# carrier 0 at the north end, and clocks, resets, APB and scan on the south
# edge. Each scan chain's pins sit below the strip of the core that the chain
# is stitched through; the APB chain's pins are with the APB.

set die [$block getDieArea]
set die_width_um [expr {[$die xMax] * $um}]
set die_height_um [expr {[$die yMax] * $um}]
set core_llx_um [expr {$core_llx * $um}]
set core_width_um [expr {($core_urx - $core_llx) * $um}]
set bank_east_um [expr {$bank_x1 * $um}]
set corner 3.0

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc pin_region {names region} {
  if {[llength $names] == 0} {
    error "no port for region $region"
  }
  set_io_pin_constraint -pin_names $names -region $region
  foreach name $names {
    dict set ::pins_assigned $name 1
  }
}
set pins_assigned {}

# West: ingress stream
pin_region [port_names {^s_axis_}] [format "left:%.2f-%.2f" $corner [expr {$die_height_um - $corner}]]

# East: one slot per carrier, carrier 0 at the top
set carriers 8
set slot [expr {($die_height_um - 2 * $corner) / $carriers}]
for {set carrier 0} {$carrier < $carriers} {incr carrier} {
  set top [expr {$die_height_um - $corner - $carrier * $slot}]
  pin_region [port_names "^car${carrier}_"] [format "right:%.2f-%.2f" [expr {$top - $slot}] $top]
}

# South: clocks and core reset in the middle, the APB domain east of the banks
set middle [expr {$die_width_um / 2}]
pin_region [port_names {^(clk|rst_n|scan_en)$}] [format "bottom:%.2f-%.2f" [expr {$middle - 4}] [expr {$middle + 4}]]
pin_region [concat [port_names {^(pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)}] \
  [port_names {^scan_(in|out)\[15\]$}]] \
  [format "bottom:%.2f-%.2f" [expr {$bank_east_um + 2}] [expr {$die_width_um - $corner}]]

# South: core scan chains 0 to 14, one strip each
set strip [expr {$core_width_um / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
  set x1 [expr {$core_llx_um + $chain * $strip}]
  pin_region [port_names "^scan_(in|out)\\\[$chain\\\]\$"] [format "bottom:%.2f-%.2f" $x1 [expr {$x1 + $strip}]]
}

foreach bterm [$block getBTerms] {
  if {![dict exists $pins_assigned [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
    error "port [$bterm getName] has no edge"
  }
}

# Pin length
#
# A pin holds the layer's minimum area and, wherever the tracks of the layers
# above and below fall, one of their default vias centred on a track.
set pin_layers {M4 M5 M6}
proc via_landing {tech layer neighbour} {
  foreach via [$tech getVias] {
    if {![$via isDefault]} {
      continue
    }
    set ends [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    if {[lsort $ends] ne [lsort [list [$layer getName] [$neighbour getName]]]} {
      continue
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        return [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box getDX] : [$box getDY]}]
      }
    }
  }
  error "no default via between [$layer getName] and [$neighbour getName]"
}

set pin_length {}
foreach name $pin_layers {
  set layer [$tech findLayer $name]
  set length [expr {int(ceil(double([$layer getArea]) / [$layer getWidth]))}]
  foreach level [list [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]] {
    set neighbour [$tech findRoutingLayer $level]
    set length [expr {max($length, [$neighbour getPitch] + [via_landing $tech $layer $neighbour])}]
  }
  dict set pin_length $name $length
}

# place_pins takes one length for each direction
set horizontal_length 0
set vertical_length 0
foreach name $pin_layers {
  if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
    set horizontal_length [expr {max($horizontal_length, [dict get $pin_length $name])}]
  } else {
    set vertical_length [expr {max($vertical_length, [dict get $pin_length $name])}]
  }
}
set_pin_length -hor_length [expr {$horizontal_length * $um}] -ver_length [expr {$vertical_length * $um}]

# A new layout of an earlier release's design keeps that release's pins: each
# pin takes the layer, shape and place that the earlier floorplan's DEF gives
# it, because place_pins places them anew for another netlist.
if {$::env(PIN_PLACEMENT_DEF) eq ""} {
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance $corner
} else {
  set handle [open $::env(PIN_PLACEMENT_DEF)]
  set text [read $handle]
  close $handle
  set first [string first "\nPINS " $text]
  set last [string first "\nEND PINS" $text]
  if {$first < 0 || $last < 0} {
    error "no PINS section in $::env(PIN_PLACEMENT_DEF)"
  }
  set kept_pins {}
  foreach record [lrange [split [string range $text $first $last] ";"] 1 end-1] {
    if {![regexp {^\s*- (\S+) \+ NET .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} \
        $record -> name layer x1 y1 x2 y2 x y]} {
      error "unread pin in $::env(PIN_PLACEMENT_DEF): [string trim $record]"
    }
    dict set kept_pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $kept_pins $name]} {
      error "pin $name is not in $::env(PIN_PLACEMENT_DEF)"
    }
    lassign [dict get $kept_pins $name] layer x1 y1 x2 y2
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict unset kept_pins $name
  }
  if {[dict size $kept_pins] > 0} {
    error "pins of $::env(PIN_PLACEMENT_DEF) that the netlist lacks: [dict keys $kept_pins]"
  }
  puts "Pins: every pin placed as in $::env(PIN_PLACEMENT_DEF)"
}

# Pin corridors
#
# The abstract opens each pin's layer one spacing wide on either side of the
# pin, from the die edge to the pin's end plus the end-of-line keep-out.
# Minimum-width routing obstructions line both sides of every corridor, one
# spacing off the pin, so that no other net of the block enters it. An
# obstruction that touched the pin would short it. The keep-out is read from
# the technology LEF, since the database does not hold it.
set handle [open $::env(TECH_LEF)]
set tech_lef [read $handle]
close $handle

set corridor_rules {}
foreach name $pin_layers {
  set layer [$tech findLayer $name]
  set spacing [$layer getSpacing]
  set end_gap $spacing
  if {[regexp "\nLAYER $name\n(.*?)\nEND $name\n" $tech_lef -> body] &&
      [regexp {EOLKEEPOUT\s+\S+\s+EXTENSION\s+\S+\s+\S+\s+([0-9.]+)} $body -> forward]} {
    set end_gap [expr {max($end_gap, round($forward * $dbu))}]
  }
  set length [expr {[$layer getDirection] eq "HORIZONTAL" ? $horizontal_length : $vertical_length}]
  dict set corridor_rules $name [list $spacing $length [expr {$length + $end_gap}]]
}

set die_right [$die xMax]
set die_top [$die yMax]
set corridors {}
set sides {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {![dict exists $corridor_rules $name]} {
        continue
      }
      lassign [dict get $corridor_rules $name] spacing length reach
      set width [[$box getTechLayer] getWidth]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$x1 == 0 || $x2 == $die_right} {
        set from [expr {$x1 == 0 ? 0 : $die_right - $reach}]
        set to [expr {$from + $reach}]
        lappend corridors [list $name $from [expr {$y1 - $spacing}] $to [expr {$y2 + $spacing}]]
        lappend sides [list $name $from [expr {$y1 - $spacing - $width}] $to [expr {$y1 - $spacing}]] \
          [list $name $from [expr {$y2 + $spacing}] $to [expr {$y2 + $spacing + $width}]]
      } else {
        set from [expr {$y1 == 0 ? 0 : $die_top - $reach}]
        set to [expr {$from + $reach}]
        lappend corridors [list $name [expr {$x1 - $spacing}] $from [expr {$x2 + $spacing}] $to]
        lappend sides [list $name [expr {$x1 - $spacing - $width}] $from [expr {$x1 - $spacing}] $to] \
          [list $name [expr {$x2 + $spacing}] $from [expr {$x2 + $spacing + $width}] $to]
      }
    }
  }
}

# Pins two tracks apart share the side between them, which is made once.
# Pins one track apart leave no room for a side, so a side that overlaps
# another corridor is left out.
proc buckets_of {box} {
  lassign $box name x1 y1 x2 y2
  set keys {}
  for {set x [expr {$x1 / $::dbu}]} {$x <= $x2 / $::dbu} {incr x} {
    for {set y [expr {$y1 / $::dbu}]} {$y <= $y2 / $::dbu} {incr y} {
      lappend keys "$name $x $y"
    }
  }
  return $keys
}
set buckets {}
foreach corridor $corridors {
  foreach key [buckets_of $corridor] {
    dict lappend buckets $key $corridor
  }
}
set made 0
set left_out 0
foreach side [lsort -unique $sides] {
  lassign $side name x1 y1 x2 y2
  set clear 1
  foreach key [buckets_of $side] {
    if {![dict exists $buckets $key]} {
      continue
    }
    foreach corridor [dict get $buckets $key] {
      lassign $corridor - cx1 cy1 cx2 cy2
      if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
        set clear 0
      }
    }
  }
  if {$clear} {
    odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
    incr made
  } else {
    incr left_out
  }
}

# Figures for the abstract and its check
set handle [open [layout_path pin_corridors.txt] w]
puts $handle "# layer spacing_um pin_length_um reach_um"
dict for {name rule} $corridor_rules {
  puts $handle [format "corridor %s %.3f %.3f %.3f" $name {*}[lmap value $rule {expr {$value * $um}}]]
}
close $handle
puts [format "Pins: %d corridors, %d side obstructions (%d left out beside a neighbour), pin length %.3f um" \
  [llength $corridors] $made $left_out [expr {max($horizontal_length, $vertical_length) * $um}]]
