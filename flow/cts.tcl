# Clock trees, timing repair at both corners and legalization

set ::timing_corners {slow fast}
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 3_place.odb]
read_sdc $::env(SDC_FUNC)
source_for_stack $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report_dir [layout_path reports]
file mkdir $report_dir

# The partial blockages over the bank channels steered the global placer. The
# legalizer reads them as full blockages, so every cell added from here on
# (the macros' clock buffers and the hold buffers of their inputs) would be
# pushed out of the channels into their mouths: they go.
set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr channel_blockages
  }
}
puts "Clock tree: $channel_blockages partial placement blockages removed"

# The platform prices clock wires at 51 ohm/um, for a tree that is routed on
# M5 at about 19; with the platform's figure the tree comes out far too deep.
set_wire_rc -clock -layer M5

# SRAM clock pins
#
# The tree builder gives macros a tree of their own, which clocks them well
# before their flops and costs hold buffers on every macro input. Their clock
# pins leave the net now and join the register tree once it is built.
set macro_clocks {}
set macro_buffers 0
set macro_leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins held off the tree"

# Trees
#
# Sign-off allows 60 ps at the clock pins at the typical corner; the tree is
# built to that at the slow corner, on every pin of the tree and not only at
# the registers. Skew is bounded by the port rule: registers on port paths
# within 30 ps of the mean arrival.
set clock_slew 60
set_max_transition $clock_slew -clock_path [all_clocks]
clock_tree_synthesis -max_slew $clock_slew -max_skew 30

# Macro clock pins on the register tree
#
# Each macro gets a leaf buffer of its own, fed from the same net as the leaf
# buffer that stands nearest to it, so that the macro is clocked with the
# registers of that leaf. Only leaves with an even number of inversions from
# the root qualify. Two macro clock pins load a leaf as much as 100 flops, so
# the buffer is the largest that the tree may use.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc repeater_kind {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

proc leaf_drivers {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {$kind eq ""} {
        continue
      }
      set parity [expr {$inversions + ($kind eq "inverter")}]
      set registers 0
      set repeaters 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $parity]
          foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK"} {
              incr registers
            } elseif {[$load isInputSignal] && [repeater_kind [$load getInst]] ne ""} {
              incr repeaters
            }
          }
        }
      }
      if {$registers > 0 && $repeaters == 0 && $parity % 2 == 0} {
        lappend leaves [list $inst $iterm]
      }
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pins_of {}
foreach pair $macro_clocks {
  lassign $pair iterm root
  dict lappend pins_of [[$iterm getInst] getName] $pair
}
set leaves_of {}
dict for {macro pairs} $pins_of {
  lassign [lindex $pairs 0] first_pin root
  set root_name [$root getName]
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_drivers $root]
  }
  lassign [centre [$first_pin getBBox]] x y
  set best ""
  set best_distance ""
  foreach leaf [dict get $leaves_of $root_name] {
    lassign [centre [[lindex $leaf 0] getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    foreach pair $pairs {
      [lindex $pair 0] connect $root
    }
    puts "Clock tree: $macro has no leaf on [$root getName], left on the root net"
    continue
  }
  # The buffer goes in the channel beside the pin, in the row of the pin: west
  # of a pin on the macro's west edge, east of one on its east edge.
  lassign $best leaf_inst leaf_input
  set master $macro_buffer
  set macro_box [[$first_pin getInst] getBBox]
  set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$y >= [$row_box yMin] && $y < [$row_box yMax] && $x >= [$row_box xMin] && $x < [$row_box xMax]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
      set y [$row_box yMin]
      break
    }
  }
  set buffer [odb::dbInst_create $block $master clkbuf_macro_[incr macro_buffers]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$buffer getName]_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$leaf_input getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pair $pairs {
    [lindex $pair 0] connect $net
  }
  lappend macro_leaves $buffer
  puts [format "Clock tree: %s on %s beside %s (%.1f um)" $macro [$buffer getName] [$leaf_inst getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Repairs would size these buffers and move them out of the channels, which
# fill with hold buffers: they are fixed where they stand.
detailed_placement
foreach buffer $macro_leaves {
  $buffer setPlacementStatus FIRM
  set_dont_touch [get_cells [$buffer getName]]
}

# Repair at both corners
#
# Sign-off reads hold on the flat design 4 to 6 ps worse than a block alone,
# and extraction moves it a few more, so hold is repaired to 10 ps.
read_tree_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew > [file join $report_dir 4_cts_skew.rpt]
set hold_margin 10
repair_timing -hold_margin $hold_margin
detailed_placement
check_placement

write_checkpoint_files 4_cts
read_tree_constraints $::env(SDC_FUNC) 0
write_sdc [layout_path 4_cts.sdc]

estimate_parasitics -placement
set slack [corner_slack 4_cts]

# Reports
report_clock_skew >> [file join $report_dir 4_cts_skew.rpt]
report_clock_skew -hold >> [file join $report_dir 4_cts_skew.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  > [file join $report_dir 4_cts_paths.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} \
  > [file join $report_dir 4_cts_hold.rpt]
report_design_area

# Clock pin slew against the sign-off limit, at the slow corner
set_max_transition $clock_slew -clock_path [all_clocks]
report_check_types -max_slew -violators > [file join $report_dir 4_cts_clock_slew.rpt]

set handle [open [file join $report_dir 4_cts_slack.tsv] w]
puts $handle "stage\tmode\tcorner\tsetup_worst_ps\tsetup_tns_ps\thold_worst_ps\thold_tns_ps"
puts $handle [join $slack "\n"]
close $handle
