# Timing model and parasitics of the block at one corner
#
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.

set corner $::env(VIEW_CORNER)
set ::timing_corners [list $corner]
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]
source_for_stack $::env(RC_TCL)

set stem [file join $::env(VIEWS_DIR) $::env(DESIGN)]
extract_to_spef ${stem}_$corner.spef

# The driving cell of each input would be counted into every arc of the
# model, and again at the top by its own driver: the model is written from a
# copy of the constraints without set_driving_cell.
set handle [open $::env(SDC_FUNC)]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend lines $line
  }
}
close $handle
set model_sdc ${stem}_model.sdc
set handle [open $model_sdc w]
puts $handle [join $lines "\n"]
close $handle

read_routed_timing ${stem}_$corner.spef $model_sdc 0
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner ${stem}_$corner.lib
corner_slack views_model
