# Global route, repair on global routes, antennas and detailed route

set ::timing_corners {slow fast}
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 4_cts.odb]
read_tree_constraints $::env(SDC_FUNC)
source_for_stack $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_tree_dont_use

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report_dir [layout_path reports]
file mkdir $report_dir

# Signals stay off M1, which holds the cell pins and the rails. The reserved
# M7 bands are routing obstructions from the floorplan, so no signal enters
# them.
set_routing_layers -signal M2-M7 -clock M4-M7

# Demand by tile
#
# Route guides along each layer's direction, in track um, over the tracks
# that cross a 5 um tile, for the congestion map.
proc write_tile_demand {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tile [expr {5 * $dbu}]
  set columns [expr {int(ceil([$die dx] / double($tile)))}]
  set rows [expr {int(ceil([$die dy] / double($tile)))}]
  set layers {M2 M3 M4 M5 M6 M7}
  set demand {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set name [$layer getName]
      if {$name ni $layers} {
        continue
      }
      set box [$guide getBox]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set column1 [expr {max(0, [$box xMin] / $tile)}]
      set column2 [expr {min($columns - 1, ([$box xMax] - 1) / $tile)}]
      set row1 [expr {max(0, [$box yMin] / $tile)}]
      set row2 [expr {min($rows - 1, ([$box yMax] - 1) / $tile)}]
      for {set column $column1} {$column <= $column2} {incr column} {
        set dx [expr {min([$box xMax], ($column + 1) * $tile) - max([$box xMin], $column * $tile)}]
        for {set row $row1} {$row <= $row2} {incr row} {
          set dy [expr {min([$box yMax], ($row + 1) * $tile) - max([$box yMin], $row * $tile)}]
          dict incr demand "$column $row $name" [expr {$horizontal ? $dx : $dy}]
        }
      }
    }
  }
  set tech [[ord::get_db] getTech]
  set handle [open $path w]
  puts $handle "x1_um\ty1_um\tx2_um\ty2_um\tlayer\tdemand_pct"
  dict for {key length} $demand {
    lassign $key column row name
    set pitch [[$tech findLayer $name] getPitch]
    set capacity [expr {double($tile) * $tile / $pitch}]
    puts $handle [format "%.1f\t%.1f\t%.1f\t%.1f\t%s\t%.1f" \
      [expr {$column * $tile / double($dbu)}] [expr {$row * $tile / double($dbu)}] \
      [expr {($column + 1) * $tile / double($dbu)}] [expr {($row + 1) * $tile / double($dbu)}] \
      $name [expr {100.0 * $length / $capacity}]]
  }
  close $handle
}

# Global route
#
# A route with overflow stops the stage here: detailed routing on it would
# run for hours and leave shorts. The guides and the congestion report are
# kept for the congestion map.
set congestion_file [file join $report_dir 5_route_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_file} message]} {
  puts "Global route: overflow, detailed routing not started: $message"
  catch {global_route -allow_congestion -congestion_report_file $congestion_file}
  write_tile_demand [file join $report_dir 5_route_demand.tsv]
  write_db [layout_path 5_1_grt_failed.odb]
  write_def [layout_path 5_1_grt_failed.def]
  exit 1
}
puts "Global route: no overflow"

# Repair on global routes
read_estimated_timing -global_routing $::env(SDC_FUNC)
corner_slack 5_1_grt
repair_design
set hold_margin 10
global_route -start_incremental
repair_timing_both $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
read_estimated_timing -global_routing $::env(SDC_FUNC)
set slack [corner_slack 5_1_grt]
write_tile_demand [file join $report_dir 5_route_demand.tsv]
write_checkpoint_files 5_1_grt

# Antennas
#
# The kit's technology LEF has no antenna rules, so this finds nothing today;
# it stays so that a rule set with them is honoured.
set antenna_nets [check_antennas -report_file [file join $report_dir 5_route_antenna_grt.rpt]]
puts "Antennas on global routes: $antenna_nets"

# Detailed route
set drc_file [file join $report_dir 5_route_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
set wiring_faults [mend_wiring $drc_file]
detailed_route -check_only -output_drc $drc_file
set violations [reroute_violations $drc_file]
puts "Detailed route: $violations violations, $wiring_faults wiring faults"
check_antennas -report_file [file join $report_dir 5_route_antenna.rpt]

write_checkpoint_files 5_route

# Timing on extracted wires, read as sign-off reads them
set spef [layout_path 5_route.spef]
extract_to_spef $spef
read_routed_timing $spef $::env(SDC_FUNC)
lappend slack {*}[corner_slack 5_route]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  > [file join $report_dir 5_route_paths.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} \
  > [file join $report_dir 5_route_hold.rpt]
report_design_area

set handle [open [file join $report_dir 5_route_slack.tsv] w]
puts $handle "stage\tmode\tcorner\tsetup_worst_ps\tsetup_tns_ps\thold_worst_ps\thold_tns_ps"
puts $handle [join $slack "\n"]
puts $handle "# router violations $violations, wiring faults $wiring_faults"
close $handle
