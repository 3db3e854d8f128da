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

# Channel blockages
#
# The partial blockages over the bank channels have steered the global
# placer. The legalizer would read them as full and push the bank's address
# and read registers, and later the hold buffers of the macro inputs, out into
# the channel mouths; as soft blockages they stay on record and bind nothing.
set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setMaxDensity 0
    $blockage setSoft
    incr channel_blockages
  }
}
puts "Placement: $channel_blockages channel blockages made soft"

source [file join [file dirname [info script]] spares.tcl]

source [file join [file dirname [info script]] stitch.tcl]

# Port buffers
#
# Every port that switches meets a buffer beside its pin. buffer_ports leaves
# out the clock inputs, which the tree's root buffer serves, and inputs under
# case analysis (scan_en, whose chain buffers stand along the south edge);
# any other port without a buffer within 10 um of its pin gets one there.
buffer_ports
set port_buffers {}
foreach bterm [signal_ports 1] {
  set buffer [port_buffer $bterm]
  if {$buffer ne "" && [pin_distance $bterm $buffer] <= 10} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports $name]] \
      -location $location -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports $name] \
      -location $location -buffer_name port_buffer -net_name port_net
  }
  lappend port_buffers $name
}
puts "Placement: buffers put by hand at [llength $port_buffers] ports ($port_buffers), unbuffered left: [unbuffered_ports 1]"

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_checkpoint_files 3_place
write_sdc [layout_path 3_place.sdc]

source [file join [file dirname [info script]] place_reports.tcl]
