# Spare cells for metal-only changes
#
# Sourced by the placement stage after global placement, so that the groups
# go where the logic is and are legalized with it. A group is placed at the
# centre of every cell of a grid over the core; where a cell holds many
# registers of the scheduler, the register block or the engines' control, it
# gets four groups instead, one in each quarter. Every input is tied low
# through the group's own tie cells and every output is left open.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents, all LVT
#
# The kit has no 2:1 mux cell: AO22 with one of the inverters makes one.
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx2_ASAP7_75t_L 3
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 2
  dff DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_ties 2

# Grid and dense cells
set spare_pitch 24.0
set dense_registers 40
set dense_patterns {
  u_scheduler.* u_regs.* u_apb.*
  g_engine*.u_engine.plan_* g_engine*.u_engine.queue_* g_engine*.u_engine.fetch_*
  g_engine*.u_engine.frame_* g_engine*.u_engine.entry_valid* g_engine*.u_engine.entry_written*
  g_engine*.u_engine.entry_loaded* g_engine*.u_engine.entry_fetched* g_engine*.u_engine.entry_tag*
  g_engine*.u_engine.request_* g_engine*.u_engine.granted_* g_engine*.u_engine.frag_*
  g_engine*.u_engine.out_count* g_engine*.u_engine.out_beat* g_engine*.u_engine.out_slot*
}

# Keep-outs: macros with their halo and the bank channels' blockages
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set halo 1.08
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc spare_blocked {x y} {
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - 3.0 && $x < $x2 + 3.0 && $y > $y1 - 1.0 && $y < $y2 + 1.0} {
      return 1
    }
  }
  return [expr {$x < $::core_x1 + 3.0 || $x > $::core_x2 - 3.0 || $y < $::core_y1 + 1.0 || $y > $::core_y2 - 1.0}]
}

# Nearest free spot to a point within a reach, searched outward on a 0.54 um
# raster; none when the point lies deep inside a macro
proc spare_spot {x y reach} {
  for {set ring 0} {$ring <= int($reach / 0.54)} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set px [expr {$x + 0.54 * $i}]
        set py [expr {$y + 0.54 * $j}]
        if {![spare_blocked $px $py]} {
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  return ""
}

# Registers of the dense patterns in each grid cell
set columns [expr {int(ceil(($core_x2 - $core_x1) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch))}]
set cell_width [expr {($core_x2 - $core_x1) / $columns}]
set cell_height [expr {($core_y2 - $core_y1) / $rows}]
set dense_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  set matched 0
  foreach pattern $dense_patterns {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x / double($dbu) - $core_x1) / $cell_width))}]
  set row [expr {min($rows - 1, int(($y / double($dbu) - $core_y1) / $cell_height))}]
  dict incr dense_count "$column $row"
}

# Group centres. A cell whose centre lies deep in a bank row of macros gets
# no group: the middle band's groups reach its channel.
set centres {}
set dense_cells 0
set dropped 0
set reach [expr {0.5 * min($cell_width, $cell_height)}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x1 + ($column + 0.5) * $cell_width}]
    set y [expr {$core_y1 + ($row + 0.5) * $cell_height}]
    set registers [expr {[dict exists $dense_count "$column $row"] ? [dict get $dense_count "$column $row"] : 0}]
    if {$registers >= $dense_registers} {
      incr dense_cells
      set points {}
      foreach dx {-0.25 0.25} {
        foreach dy {-0.25 0.25} {
          lappend points [list [expr {$x + $dx * $cell_width}] [expr {$y + $dy * $cell_height}]]
        }
      }
    } else {
      set points [list [list $x $y]]
    }
    foreach point $points {
      set spot [spare_spot {*}$point [expr {$reach / sqrt([llength $points])}]]
      if {$spot eq ""} {
        incr dropped
      } else {
        lappend centres $spot
      }
    }
  }
}

# Groups: two rows of cells about the centre, legalized later with the rest.
# Gates and ties are dont_touch; the flip-flops are left free, because the
# tree builder stops on a dont_touch sink. A flip-flop's clock pin is on the
# core clock and its data pin tied low, so it is an ordinary clocked endpoint
# with a constant input.
set clock_port [get_property [get_clocks core_clk] sources]
set clock_net [[$block findBTerm [get_full_name $clock_port]] getNet]
set tie_master [$db findMaster $spare_tie]
set group 0
set spare_count 0
set spare_area 0.0
set report [open [layout_path spares.txt] w]
puts $report "# group x y (um): the centre that the placement stage gave each spare group"
foreach centre $centres {
  lassign $centre x y
  set prefix [format spare_%03d $group]
  set ties {}
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
    set net [odb::dbNet_create $block ${prefix}_tie_net_$tie]
    [$inst findITerm L] connect $net
    lappend ties $inst $net
  }
  set offset 0.0
  set row 0
  set input 0
  foreach {kind cell count} $spare_cells {
    set master [$db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [lindex $ties [expr {2 * ($input % $spare_ties) + 1}]]
          incr input
        }
      }
      set width [expr {[$master getWidth] / double($dbu)}]
      if {$offset + $width > 4.0} {
        set offset 0.0
        incr row
      }
      $inst setLocation [expr {round(($x - 2.0 + $offset) * $dbu)}] [expr {round(($y + 0.27 * $row) * $dbu)}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + $width}]
      if {![$master isSequential]} {
        set_dont_touch [get_cells [$inst getName]]
      }
      incr spare_count
      set spare_area [expr {$spare_area + $width * [$master getHeight] / double($dbu)}]
    }
  }
  foreach {inst net} $ties {
    $inst setLocation [expr {round(($x - 2.0 + $offset) * $dbu)}] [expr {round(($y + 0.27 * $row) * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
    incr spare_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  puts $report [format "%s %.3f %.3f" $prefix $x $y]
  incr group
}
close $report
puts [format "Spares: %d groups (%d grid cells of %.1f x %.1f um, %d of them dense, %d centres inside macros), %d cells, %.1f um2" \
  $group [expr {$columns * $rows}] $cell_width $cell_height $dense_cells $dropped $spare_count $spare_area]
