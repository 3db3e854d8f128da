# Layout abstract of the block, with the reserved M7 bands as obstructions

source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]

set lef [file join $::env(VIEWS_DIR) $::env(DESIGN).lef]
write_abstract_lef $lef

# Bands from the power grid stage
set bands {}
set die_height 0
set handle [open [layout_path bands.txt]]
foreach line [split [read $handle] "\n"] {
  switch -- [lindex $line 0] {
    die {set die_height [lindex $line 2]}
    band {lappend bands [lrange $line 1 2]}
  }
}
close $handle
if {[llength $bands] == 0} {
  error "no M7 band in [layout_path bands.txt]"
}

# The abstract lists the block's own M7 shapes; the bands go in whole, from
# the south edge of the die to the north edge.
set shapes ""
foreach band $bands {
  append shapes [format "      RECT %.3f 0.000 %.3f %.3f ;\n" {*}$band $die_height]
}
set handle [open $lef]
set text [read $handle]
close $handle
if {[regexp -indices {\n  OBS\n} $text where]} {
  set at [lindex $where 1]
  set text "[string range $text 0 $at]    LAYER M7 ;\n$shapes[string range $text [expr {$at + 1}] end]"
} else {
  set at [string last "\nEND $::env(DESIGN)" $text]
  set text "[string range $text 0 [expr {$at - 1}]]\n  OBS\n    LAYER M7 ;\n$shapes  END[string range $text $at end]"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "Abstract: $lef, [llength $bands] M7 bands as obstructions"
