# Placement reports: timing at the slow corner, density and routing demand
# by region from a trial global route

# Timing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > [file join $report_dir 3_place_paths.rpt]
report_failing_paths -format tsv -max_count 200 -file [file join $report_dir 3_place_failing.tsv]
report_wns
report_tns
report_design_area

# Regions from the floorplan, and the mouths of the bank channels: 4 um on
# each side of the edge where a channel opens onto the middle band
set regions {}
set settings [open [layout_path floorplan.txt]]
foreach line [split [read $settings] "\n"] {
  if {[lindex $line 0] eq "region"} {
    dict set regions [lindex $line 1] [lrange $line 2 5]
  }
}
close $settings
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
dict for {name box} $regions {
  if {[string match channel_* $name]} {
    lassign $box x1 y1 x2 y2
    set edge [expr {$y1 > $core_middle ? $y1 : $y2}]
    dict set regions [string map {channel mouth} $name] [list $x1 [expr {$edge - 4}] $x2 [expr {$edge + 4}]]
  }
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$dx <= 0 || $dy <= 0} {
    return {0 0}
  }
  return [list $dx $dy]
}

# Density: standard cells by their centre, over the region less its macros
set report [open [file join $report_dir 3_place_regions.rpt] w]
puts $report [format "%-14s %10s %10s %8s" region cells_um2 free_um2 util_pct]
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
dict for {name box} $regions {
  lassign $box x1 y1 x2 y2
  set free [expr {($x2 - $x1) * ($y2 - $y1)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [overlap $box [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
        [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]] dx dy
      set free [expr {$free - $dx * $dy}]
      continue
    }
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts $report [format "%-14s %10.1f %10.1f %8.1f" $name $used $free [expr {$free > 0 ? 100 * $used / $free : 0}]]
}
puts $report [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report

# Port buffers: the distance from each port's pin to the buffer at it
set report [open [file join $report_dir 3_place_ports.rpt] w]
set farthest 0.0
set far_name ""
set distances {}
foreach bterm [signal_ports 1] {
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    continue
  }
  set distance [pin_distance $bterm $buffer]
  lappend distances $distance
  if {$distance > $farthest} {
    set farthest $distance
    set far_name [$bterm getName]
  }
}
set unbuffered [unbuffered_ports 1]
puts $report "ports with a buffer: [llength $distances], without: [llength $unbuffered] $unbuffered"
if {[llength $distances] > 0} {
  set sorted [lsort -real $distances]
  puts $report [format "pin to buffer (um): median %.1f, 95%% %.1f, farthest %.1f (%s)" \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted [expr {int(0.95 * [llength $sorted])}]] $farthest $far_name]
}
close $report

# Trial global route
#
# Demand on a layer is the length of the route guides along its direction,
# in track um, over the tracks that cross the region. Blockages, straps and
# macro obstructions are not taken off the capacity, so a figure near 100%
# on M1 to M4 over the macros or on M7 in a band is already full.
global_route -allow_congestion -congestion_report_file [file join $report_dir 3_place_congestion.rpt]
check_routability -allow_congestion -report_file [file join $report_dir 3_place_crowded.rpt]

set tech [[ord::get_db] getTech]
set layers {M2 M3 M4 M5 M6 M7}
set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {[lsearch $layers $layer] < 0} {
      continue
    }
    set box [$guide getBox]
    set gbox [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    dict for {name rbox} $regions {
      lassign [overlap $rbox $gbox] dx dy
      if {$dx > 0} {
        set length [expr {$horizontal ? $dx : $dy}]
        if {[dict exists $demand "$name $layer"]} {
          set length [expr {$length + [dict get $demand "$name $layer"]}]
        }
        dict set demand "$name $layer" $length
      }
    }
  }
}

set overflow {}
set congestion_file [file join $report_dir 3_place_congestion.rpt]
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      dict for {name rbox} $regions {
        lassign [overlap $rbox [list $x1 $y1 $x2 $y2]] dx dy
        if {$dx > 0} {
          dict incr overflow $name
        }
      }
    }
  }
  close $handle
}

set report [open [file join $report_dir 3_place_routing.rpt] w]
puts $report "Routing demand in percent of the tracks, and overflowed gcells, by region"
puts $report [format "%-14s %6s %6s %6s %6s %6s %6s %9s" region {*}$layers overflow]
dict for {name rbox} $regions {
  lassign $rbox x1 y1 x2 y2
  set row [format "%-14s" $name]
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set pitch [expr {[$layer getPitch] / double($dbu)}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set capacity [expr {($x2 - $x1) * ($y2 - $y1) / $pitch}]
    set used [expr {[dict exists $demand "$name $layer_name"] ? [dict get $demand "$name $layer_name"] : 0}]
    append row [format " %6.1f" [expr {100 * $used / $capacity}]]
  }
  append row [format " %9d" [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]]
  puts $report $row
}
close $report
