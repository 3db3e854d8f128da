# Placement: global placement, scan stitching, repair and legalization

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
read_db [layout_path 2_scan.odb]
read_sdc $::env(SDC_FUNC)
source_for_stack $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [layout_path reports]
file mkdir $report_dir

# Placement density
#
# The target is the share of the free rows that the cells fill, plus ten
# points for the scan_en tree, repair buffers and the clock tree; anything
# much higher packs the engines east of the banks.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_share [expr {$cell_area / ($core_area - $macro_area)}]
set density [format %.2f [expr {$free_share + 0.10}]]
puts [format "Placement: cells fill %.1f%% of the free core, target density %.2f" [expr {100 * $free_share}] $density]

global_placement -timing_driven -density $density

source [file join [file dirname [info script]] stitch.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_checkpoint_files 3_place
write_sdc [layout_path 3_place.sdc]

source [file join [file dirname [info script]] place_reports.tcl]
