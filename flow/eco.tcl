# ECO on the routed database: the last setup and hold misses
#
# The routed design is timed on extracted wires at both corners. Without a
# miss it is passed on unchanged; with one, repair runs inside an incremental
# global route, the nets of every changed or moved cell lose their wires, and
# the detailed router routes them again.

set ::timing_corners {slow fast}
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 5_route.odb]
read_tree_constraints $::env(SDC_FUNC)
source_for_stack $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report_dir [layout_path reports]
set rules [file join [file dirname $::env(RC_TCL)] rcx_patterns.rules]

extract_parasitics -for_timing -ext_model_file $rules
set before [corner_slack 5_route]
set missed 0
foreach line $before {
  lassign [split $line "\t"] stage mode corner setup_worst setup_tns hold_worst hold_tns
  if {$setup_worst < 0 || $hold_worst < 0} {
    set missed 1
  }
}

set slack $before
if {!$missed} {
  puts "ECO: no setup or hold miss at either corner, database passed on unchanged"
} else {
  # Cells as they stand, to find what the repair touched
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Only new and resized cells may move in legalization.
  global_route -start_incremental
  set hold_margin 5
  repair_timing -hold_margin $hold_margin
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, resized or moved cells lose their wires
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets lose their wires"
  global_route -end_incremental

  # A pin without access point (DRT-1231) can stop the router on nets that
  # were not touched: those lose their wires too, and the route runs again.
  set drc_file [file join $report_dir 5_route_eco_drc.rpt]
  if {[catch {detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7} message]} {
    puts "ECO: detailed route stopped: $message"
    set again 0
    foreach name [regexp -all -inline {net \S+} $message] {
      set net [$block findNet [lindex $name 1]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
    if {$again == 0} {
      error $message
    }
    detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
  }
  extract_parasitics -for_timing -ext_model_file $rules
  lappend slack {*}[corner_slack 5_route_eco]
}

set drc_file [file join $report_dir 5_route_eco_drc.rpt]
detailed_route -check_only -output_drc $drc_file
set violations [drc_count $drc_file]
puts "ECO: $violations router violations"
write_checkpoint_files 5_route_eco

set handle [open [file join $report_dir 5_route_eco_slack.tsv] w]
puts $handle "stage\tmode\tcorner\tsetup_worst_ps\tsetup_tns_ps\thold_worst_ps\thold_tns_ps"
puts $handle [join $slack "\n"]
puts $handle "# router violations $violations"
close $handle
