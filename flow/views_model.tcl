# Timing model of the block at one corner, in function mode
#
# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.

set corner $::env(VIEW_CORNER)
set ::timing_corners [list $corner]
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]
source_for_stack $::env(RC_TCL)

# The driving cell of each input would be counted into every arc of the
# model, and again at the top by its own driver: the model is written from a
# copy of the hand-off constraints without set_driving_cell.
set stem [file join $::env(VIEWS_DIR) $::env(DESIGN)]
set handle [open ${stem}_func.sdc]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend lines $line
  }
}
close $handle
set model_sdc [file join $::env(VIEWS_WORK) model_func_$corner.sdc]
set handle [open $model_sdc w]
puts $handle [join $lines "\n"]
close $handle

read_routed_timing [layout_path 6_final.spef] $model_sdc 0
corner_slack views_model

set lib ${stem}_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $lib

# The SRAM macros have a typical view only, so every arc through them is an
# estimate at this corner; the library says so itself.
set labels {slow SS typical TT fast FF}
set note "Nardoo-MCB at [dict get $labels $corner], function mode, from the routed layout and its SPEF.\
 Arcs through the SRAM macros rest on their typical-only views, derated 10%, and are estimates."
set handle [open $lib]
set text [read $handle]
close $handle
if {[regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$note\";" text] != 1} {
  error "$lib has no library comment to carry the note"
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
puts "Timing model: $lib"
