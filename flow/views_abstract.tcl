# Layout abstract of the block, with the reserved M7 bands as free corridors
#
# The top routes its buses over the block on M7 in the bands and nowhere else,
# and M1 to M6 belong to the block everywhere. The abstract therefore blocks
# every routing layer over the whole die, and M7 everywhere except in the
# bands and on the VDD and VSS straps, which are the supply pins that the
# top's vias land on.

source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]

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

# Abstract as handed off: every layer in use blocked over the die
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

# The OBS section rewritten: routing layers kept as written, M7 replaced,
# implant and threshold layers left out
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
  }
  if {!$in_obs || $keep_layer} {
    lappend kept $line
  }
}
set handle [open $lef w]
puts $handle [string trimright [join $kept "\n"]]
close $handle
puts "Abstract: $lef, [llength $m7_shapes] exact M7 shapes clear of [llength $bands] bands,\
  [llength $m7_obs] M7 obstruction rects around the bands and [llength $straps] supply straps\
  ($removed band obstructions left out)"
