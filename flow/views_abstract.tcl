# Layout abstract of the block, with the reserved M7 bands free and a
# corridor into every signal pin
#
# The top routes its buses over the block on M7 in the bands and nowhere else,
# and M1 to M6 belong to the block everywhere except in the pin corridors.
# The abstract therefore blocks M1 to M6 over the whole die less the
# corridors, and M7 everywhere except in the bands and on the VDD and VSS
# straps, which are the supply pins that the top's vias land on.

source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]

# The abstract's bad cases edit the database in this session only.
if {[info exists ::env(VIEW_DB_EDIT)]} {
  source $::env(VIEW_DB_EDIT)
}

set block [ord::get_db_block]

# Bands from the power grid stage
set bands {}
set die_width 0
set die_height 0
set bands_file [expr {[info exists ::env(VIEW_BANDS)] ? $::env(VIEW_BANDS) : [layout_path bands.txt]}]
set handle [open $bands_file]
foreach line [split [read $handle] "\n"] {
  switch -- [lindex $line 0] {
    die {lassign [lrange $line 1 2] die_width die_height}
    band {lappend bands [lrange $line 1 2]}
  }
}
close $handle
if {[llength $bands] == 0 || $die_height == 0} {
  error "no die or M7 band in $bands_file"
}
set bands [lsort -real -index 0 $bands]

# In this session only: the bands' routing obstructions go, so that the
# abstracts show the block's own M7 metal alone.
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# {layer {x1 y1 x2 y2 ...}} of the OBS or of one PIN of a LEF macro
proc lef_rects {text section} {
  set stop [expr {$section eq "OBS" ? "END" : "END [lindex $section 1]"}]
  set rects {}
  set inside 0
  set layer ""
  foreach line [split $text "\n"] {
    set words [string map {; ""} $line]
    if {!$inside} {
      set inside [expr {[string trim $line] eq $section}]
    } elseif {[string trim $line] eq $stop} {
      break
    } elseif {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "RECT"} {
      dict lappend rects $layer [lrange $words 1 4]
    }
  }
  return $rects
}

# Exact M7 shapes: an abstract whose shapes are not grown, checked against the
# bands. A shape that only touches a band edge is outside it.
set lef [expr {[info exists ::env(VIEW_ABSTRACT)] ? $::env(VIEW_ABSTRACT) : [file join $::env(VIEWS_DIR) $::env(DESIGN).lef]}]
file mkdir $::env(VIEWS_WORK)
set exact [file join $::env(VIEWS_WORK) [file tail [file rootname $lef]]_exact.lef]
write_abstract_lef -bloat_factor 0 $exact
set exact_text [read_text $exact]
set m7_shapes {}
foreach section {OBS {PIN VDD} {PIN VSS}} {
  set rects [lef_rects $exact_text $section]
  if {[dict exists $rects M7]} {
    lappend m7_shapes {*}[dict get $rects M7]
  }
}
if {[llength $m7_shapes] == 0} {
  error "no M7 shape in $exact: the abstract cannot be checked against the bands"
}
set intrusions {}
foreach rect $m7_shapes {
  lassign $rect x1 y1 x2 y2
  foreach band $bands {
    lassign $band b1 b2
    if {$x2 > $b1 + 1e-4 && $x1 < $b2 - 1e-4} {
      lappend intrusions [format "%.3f..%.3f in band %.3f..%.3f" $x1 $x2 $b1 $b2]
    }
  }
}
if {[llength $intrusions] > 0} {
  error "M7 metal of the block inside a band: [lrange $intrusions 0 4]"
}

# Pin corridors
#
# The floorplan stage lengthened the pins and lined each corridor with
# routing obstructions. Each corridor must hold no metal of another net and
# no obstruction, in the final database, and every side obstruction must
# still be there.
set dbu [$block getDbUnitsPerMicron]
set corridors_file [layout_path pin_corridors.txt]
set corridor_rules {}
set handle [open $corridors_file]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "corridor"} {
    lassign [lrange $line 1 4] name spacing length reach
    dict set corridor_rules $name [lmap value [list $spacing $length $reach] {expr {round($value * $dbu)}}]
  }
}
close $handle
if {[dict size $corridor_rules] == 0} {
  error "no corridor in $corridors_file"
}

set die [$block getDieArea]
set die_right [$die xMax]
set die_top [$die yMax]
set corridors {}
set expected_sides {}
set short_pins {}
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
        set depth [expr {$x2 - $x1}]
        set from [expr {$x1 == 0 ? 0 : $die_right - $reach}]
        set to [expr {$from + $reach}]
        set corridor [list $from [expr {$y1 - $spacing}] $to [expr {$y2 + $spacing}]]
        set sides [list [list $from [expr {$y1 - $spacing - $width}] $to [expr {$y1 - $spacing}]] \
          [list $from [expr {$y2 + $spacing}] $to [expr {$y2 + $spacing + $width}]]]
      } elseif {$y1 == 0 || $y2 == $die_top} {
        set depth [expr {$y2 - $y1}]
        set from [expr {$y1 == 0 ? 0 : $die_top - $reach}]
        set to [expr {$from + $reach}]
        set corridor [list [expr {$x1 - $spacing}] $from [expr {$x2 + $spacing}] $to]
        set sides [list [list [expr {$x1 - $spacing - $width}] $from [expr {$x1 - $spacing}] $to] \
          [list [expr {$x2 + $spacing}] $from [expr {$x2 + $spacing + $width}] $to]]
      } else {
        error "pin [$bterm getName] on $name is not on the die edge"
      }
      if {$depth < $length} {
        lappend short_pins "[$bterm getName] [format %.3f [expr {$depth / double($dbu)}]] um"
      }
      lappend corridors [list $name [$bterm getName] $corridor]
      foreach side $sides {
        dict set expected_sides "$name $side" 0
      }
    }
  }
}

# Corridors by layer and 1 um bucket, for the searches below
set bucket $dbu
set corridor_buckets {}
foreach entry $corridors {
  lassign $entry name net corridor
  lassign $corridor x1 y1 x2 y2
  for {set bx [expr {$x1 / $bucket}]} {$bx <= ($x2 - 1) / $bucket} {incr bx} {
    for {set by [expr {$y1 / $bucket}]} {$by <= ($y2 - 1) / $bucket} {incr by} {
      dict lappend corridor_buckets "$name $bx $by" $entry
    }
  }
}

# Corridors that a shape of another net overlaps
proc corridors_hit {layer net box} {
  lassign $box x1 y1 x2 y2
  set hits {}
  for {set bx [expr {$x1 / $::bucket}]} {$bx <= ($x2 - 1) / $::bucket} {incr bx} {
    for {set by [expr {$y1 / $::bucket}]} {$by <= ($y2 - 1) / $::bucket} {incr by} {
      if {![dict exists $::corridor_buckets "$layer $bx $by"]} {
        continue
      }
      foreach entry [dict get $::corridor_buckets "$layer $bx $by"] {
        lassign $entry name owner corridor
        lassign $corridor cx1 cy1 cx2 cy2
        if {$owner ne $net && $x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
          lappend hits $owner
        }
      }
    }
  }
  return [lsort -unique $hits]
}

# The abstract gives the corridor layers a design-rule width of their minimum
# width, so that the top keeps only the minimum spacing from the obstruction.
# That holds while no wider metal of the block lies within the wide-metal
# spacing of a corridor or of the die edge.
set intruders {}
set wide_shapes {}
proc note_shape {layer net box what} {
  foreach owner [corridors_hit $layer $net $box] {
    lappend ::intruders "$what of $net on $layer in the corridor of $owner"
  }
  if {[dict exists $::corridor_rules $layer] && [near_edge $box]} {
    lassign $box x1 y1 x2 y2
    if {min($x2 - $x1, $y2 - $y1) > [[$::tech findLayer $layer] getWidth]} {
      lappend ::wide_shapes "$what of $net on $layer at [format {%.3f %.3f} \
        [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]"
    }
  }
}

# Obstructions: the corridor sides, and none in a corridor. A side that the
# floorplan left out beside a neighbouring pin is not missed, since it would
# lie in that pin's corridor.
set strays {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $expected_sides "$name $rect"]} {
    dict set expected_sides "$name $rect" 1
  }
  if {[llength [corridors_hit $name "" $rect]] > 0} {
    lappend strays "$name [format {%.3f %.3f %.3f %.3f} {*}[lmap value $rect {expr {$value / double($dbu)}}]]"
  }
}
set missing {}
dict for {side found} $expected_sides {
  if {!$found && [llength [corridors_hit [lindex $side 0] "" [lrange $side 1 4]]] == 0} {
    lappend missing "[lindex $side 0] [format {%.3f %.3f %.3f %.3f} {*}[lmap value [lrange $side 1 4] \
      {expr {$value / double($dbu)}}]]"
  }
}

# Wires and vias within reach of the die edge
set tech [[ord::get_db] getTech]
set edge_band 0
dict for {name rule} $corridor_rules {
  set wide_spacing [[$tech findLayer $name] getSpacing $dbu]
  set edge_band [expr {max($edge_band, [lindex $rule 2] + $wide_spacing)}]
}
proc near_edge {box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x1 < $::edge_band || $y1 < $::edge_band || $x2 > $::die_right - $::edge_band ||
    $y2 > $::die_top - $::edge_band}]
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set bbox [$wire getBBox]
  if {![near_edge [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
    continue
  }
  set name [$net getName]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        note_shape [[$shape getTechLayer] getName] $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] wire
        continue
      }
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          note_shape [[$box getTechLayer] getName] $name \
            [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] via
        }
      }
    }
  }
}

# Supply wires, other pins and cells
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [$sbox getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![near_edge $rect]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        note_shape [$layer getName] [$net getName] $rect "supply wire"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_shape [[$box getTechLayer] getName] [$bterm getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[near_edge $rect]} {
    foreach name [dict keys $corridor_rules] {
      foreach owner [corridors_hit $name "" $rect] {
        lappend intruders "cell [$inst getName] in the corridor of $owner"
      }
    }
  }
}
set faults {}
foreach {items text} [list \
  $short_pins "pins shorter than their layer's pin length" \
  $missing "corridor side obstructions missing" \
  $strays "other obstructions in a corridor" \
  $intruders "shapes of another net in a corridor" \
  $wide_shapes "shapes wider than the minimum width near the die edge"] {
  if {[llength $items] > 0} {
    lappend faults "[llength $items] $text ([join [lrange $items 0 2] {, }])"
  }
}
if {[llength $faults] > 0} {
  error "pin corridors: [join $faults {; }]"
}

# Abstract as handed off: every layer in use blocked over the die, less the
# corridors
write_abstract_lef -bloat_occupied_layers $lef
set text [read_text $lef]

# Supply pins on M7
set straps {}
foreach section {{PIN VDD} {PIN VSS}} {
  set rects [lef_rects $text $section]
  if {![dict exists $rects M7]} {
    error "$lef: [lindex $section 1] has no M7 shape"
  }
  lappend straps {*}[dict get $rects M7]
}

# M7 obstruction: the die less the bands and the straps, slab by slab
# between the y edges of the free shapes
set free [concat [lmap band $bands {list [lindex $band 0] 0 [lindex $band 1] $die_height}] $straps]
set edges [list 0 $die_height]
foreach rect $free {
  lappend edges [lindex $rect 1] [lindex $rect 3]
}
set edges [lsort -real -unique $edges]
set m7_obs {}
foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
  set spans {}
  foreach rect $free {
    lassign $rect x1 low x2 high
    if {$low <= $y1 && $high >= $y2} {
      lappend spans [list $x1 $x2]
    }
  }
  set x 0.0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x1 x2
    if {$x1 > $x} {
      lappend m7_obs [format "      RECT %.3f %.3f %.3f %.3f ;" $x $y1 $x1 $y2]
    }
    set x [expr {max($x, $x2)}]
  }
  if {$x < $die_width} {
    lappend m7_obs [format "      RECT %.3f %.3f %.3f %.3f ;" $x $y1 $die_width $y2]
  }
}

# Obstruction of each corridor layer: the die less the corridors, in slabs
# between the x edges of the corridors, neighbouring slabs with the same
# free spans merged
proc die_less {holes} {
  set edges [list 0 $::die_right]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set slabs {}
  foreach x1 [lrange [lsort -integer -unique $edges] 0 end-1] x2 [lrange [lsort -integer -unique $edges] 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 <= $x1 && $hx2 >= $x2} {
        lappend spans [list $hy1 $hy2]
      }
    }
    set free {}
    set y 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend free [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $::die_top} {
      lappend free [list $y $::die_top]
    }
    if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $x2
    } else {
      lappend slabs [list $x1 $x2 $free]
    }
  }
  set lines {}
  foreach slab $slabs {
    lassign $slab x1 x2 free
    foreach span $free {
      lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value [list $x1 [lindex $span 0] $x2 [lindex $span 1]] \
        {expr {$value / double($::dbu)}}]]
    }
  }
  return $lines
}

set corridor_obs {}
foreach name [dict keys $corridor_rules] {
  set holes {}
  foreach entry $corridors {
    if {[lindex $entry 0] eq $name} {
      lappend holes [lindex $entry 2]
    }
  }
  dict set corridor_obs $name [die_less $holes]
}

# The OBS section rewritten: routing layers kept as written, the corridor
# layers cut, M7 replaced, implant and threshold layers left out
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set kept {}
set in_obs 0
set keep_layer 1
foreach line [split $text "\n"] {
  set words [string map {; ""} $line]
  if {!$in_obs && [string trim $line] eq "OBS"} {
    set in_obs 1
    lappend kept $line
    continue
  }
  if {$in_obs && [string trim $line] eq "END"} {
    lappend kept "    LAYER M7 ;" {*}$m7_obs $line
    set in_obs 0
    continue
  }
  if {$in_obs && [lindex $words 0] eq "LAYER"} {
    set name [lindex $words 1]
    set keep_layer [expr {$name in $routing_layers && $name ne "M7"}]
    if {[dict exists $corridor_obs $name]} {
      set width [expr {[[[ord::get_db_tech] findLayer $name] getWidth] / double($dbu)}]
      lappend kept [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $name $width] {*}[dict get $corridor_obs $name]
      dict unset corridor_obs $name
      set keep_layer 0
      continue
    }
  }
  if {!$in_obs || $keep_layer} {
    lappend kept $line
  }
}
if {[dict size $corridor_obs] > 0} {
  error "$lef: no obstruction on [dict keys $corridor_obs] to cut the corridors from"
}
set handle [open $lef w]
puts $handle [string trimright [join $kept "\n"]]
close $handle
puts "Abstract: $lef, [llength $m7_shapes] exact M7 shapes clear of [llength $bands] bands,\
  [llength $m7_obs] M7 obstruction rects around the bands and [llength $straps] supply straps\
  ($removed band obstructions left out), [llength $corridors] pin corridors clear of other metal"
