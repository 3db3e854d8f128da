# Layout abstract of the block, with the reserved M7 bands as free corridors
#
# The top routes its buses over the block through the bands, so M7 is
# obstructed everywhere over the block except there. The bands' routing
# obstructions of the block itself leave the abstract, and its own M7 shapes
# are taken into the one obstruction around the bands. Every other layer and
# pin stays as written.

source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bands from the power grid stage
set bands {}
set die_width 0
set die_height 0
set handle [open [layout_path bands.txt]]
foreach line [split [read $handle] "\n"] {
  switch -- [lindex $line 0] {
    die {lassign [lrange $line 1 2] die_width die_height}
    band {lappend bands [lrange $line 1 2]}
  }
}
close $handle
if {[llength $bands] == 0} {
  error "no M7 band in [layout_path bands.txt]"
}
set bands [lsort -real -index 0 $bands]

# In this session only: the bands' obstructions go before the abstract is
# written, so that it shows the block's own M7 metal alone.
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}

set lef [file join $::env(VIEWS_DIR) $::env(DESIGN).lef]
write_abstract_lef $lef
set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle

# The block's own M7 obstructions, checked against the bands. The abstract
# grows shapes to merge them, so a rect may reach a little way into a band
# from a strap beside it; one deeper in is metal in the band.
set reach 0.5
set in_obs 0
set in_m7 0
set kept {}
set m7_rects 0
set intrusions {}
foreach line $lines {
  set words [string map {; ""} $line]
  if {[regexp {^  OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END\s*$} $line]} {
    set in_obs 0
    set in_m7 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set in_m7 [expr {[lindex $words 1] eq "M7"}]
    if {$in_m7} {
      continue
    }
  } elseif {$in_m7 && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x1 y1 x2 y2
    incr m7_rects
    foreach band $bands {
      lassign $band b1 b2
      if {$x2 > $b1 + $reach && $x1 < $b2 - $reach} {
        lappend intrusions [format "%.3f..%.3f" $x1 $x2]
      }
    }
    continue
  }
  lappend kept $line
}
if {[llength $intrusions] > 0} {
  error "M7 metal of the block inside a band: [lrange $intrusions 0 4]"
}

# M7 outside the bands, from the south edge of the die to the north edge
set shapes [list "    LAYER M7 ;"]
set x 0.0
foreach band $bands {
  lassign $band b1 b2
  if {$b1 > $x} {
    lappend shapes [format "      RECT %.3f 0.000 %.3f %.3f ;" $x $b1 $die_height]
  }
  set x $b2
}
if {$x < $die_width} {
  lappend shapes [format "      RECT %.3f 0.000 %.3f %.3f ;" $x $die_width $die_height]
}

set text {}
set placed 0
foreach line $kept {
  lappend text $line
  if {!$placed && [regexp {^  OBS\s*$} $line]} {
    lappend text {*}$shapes
    set placed 1
  }
}
if {!$placed} {
  set at [lsearch -regexp $text "^END $::env(DESIGN)\\s*$"]
  set text [linsert $text $at "  OBS" {*}$shapes "  END"]
}
set handle [open $lef w]
puts -nonewline $handle [join $text "\n"]
close $handle
puts "Abstract: $lef, $m7_rects M7 obstruction rects of the block folded into [expr {[llength $shapes] - 1}] around [llength $bands] free bands ($removed band obstructions left out)"
