# Clock trees, timing repair at both corners and legalization

set ::timing_corners {slow fast}
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 3_place.odb]
read_sdc $::env(SDC_FUNC)
source_for_stack $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_tree_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report_dir [layout_path reports]
file mkdir $report_dir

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

# Spare flip-flops
#
# The tree is built over the design's registers alone, as the release
# before the spares had it, so the spare flip-flops leave the clock net now
# and join the leaf net nearest to each once the tree is built.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match spare_*_dff_* [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend spare_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $spare_clocks] spare flip-flop clock pins held off the tree"

# Trees
#
# Sign-off allows 60 ps at the clock pins at the typical corner; the tree is
# built to that at the slow corner, on every pin of the tree and not only at
# the registers. Skew is bounded by the port rule: registers on port paths
# within 30 ps of the mean arrival.
set clock_slew 60
set_max_transition $clock_slew -clock_path [all_clocks]
#
# Larger sink clusters, where the flow's settings give them, take fewer and
# larger leaf buffers, which matters once synthesis has added a clock gate
# for every few registers.
set cluster_options {}
if {$::env(CTS_CLUSTER) ne ""} {
  lassign $::env(CTS_CLUSTER) cluster_size cluster_diameter
  set cluster_options [list -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter]
}
#
# The port rule allows 30 ps. A tighter bound, where the flow's settings give
# one, keeps the port registers and the two ends of each scan link closer to
# the mean arrival, so fewer hold buffers are needed.
set max_skew 30
if {[info exists ::env(CTS_MAX_SKEW)] && $::env(CTS_MAX_SKEW) ne ""} {
  set max_skew $::env(CTS_MAX_SKEW)
}
clock_tree_synthesis -max_slew $clock_slew -max_skew $max_skew {*}$cluster_options

# Macro clock pins on the register tree
#
# Each macro is clocked through two buffers that stand for the last two levels
# of the register tree: the first beside the driver of the leaf buffer nearest
# to the macro, fed from the driver's input net, the second in the channel
# beside the macro's clock pins. The long wire between them carries one buffer
# input, and the macro's clock pins hang on a short one, which keeps both
# within the slew limit. Leaves with an even number of inversions from the
# root and a buffer for their driver qualify. Near the bank rows most
# registers sit behind clock gates, so few leaves qualify, and a net feeds
# up to eight macros: the first buffers all stand beside its driver, and
# the sizing below keeps its slew, where a leaf far away would leave a wire
# too long for any buffer. A macro's clock pin (25 fF) loads the second buffer as much as 50
# flops, so it is larger than any leaf buffer.
#
# A register file's write clock (wclk) and read clock (rclk) get a second
# buffer each. The write clock gets a first buffer of its own, fed up to two
# levels further up the tree, where the tree allows it: never within three
# buffers of the clock port, whose extra load would delay the whole tree
# and slow the edge at its root. The write data, address and enable come from flops
# through an inverter, and the macro model asks 50 ps of hold on them, so
# every level that the write clock gains saves a hold buffer or two on each
# of them. The write side has over 250 ps of setup slack at the slow corner.
# The read clock stays with the registers, because the read address has
# about 45 ps.
set trunk_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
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

# Spot for a macro's clock buffer in the channel beside a clock pin, in the
# row of the pin: west of a pin on the macro's west edge, east of one on its
# east edge
proc channel_spot {pin} {
  set block [ord::get_db_block]
  lassign [centre [$pin getBBox]] x y
  set macro_box [[$pin getInst] getBBox]
  set width [$::macro_buffer getWidth]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $::halo - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $::halo}]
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
  return [list $x $y]
}

set pins_of {}
foreach pair $macro_clocks {
  lassign $pair iterm root
  dict lappend pins_of [[$iterm getInst] getName] $pair
}
set leaves_of {}
set macro_buffers_on {}
set most_per_net 8
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set long_wire [expr {40 * [$block getDbUnitsPerMicron]}]
set write_reach [expr {30 * [$block getDbUnitsPerMicron]}]

# A leaf right below the root buffer would put the macro's first buffer on
# the clock port's own net, whose slew the port's driver sets and no sizing
# mends: that macro is fed one level lower, from the leaf's own input. Where
# the flow's settings give a least depth, a feed fewer buffers from the clock
# port is likewise taken one level lower, or not at all: a shallow branch can
# put a leaf right below a net that starts at the root buffer, far across
# the die.
proc leaf_feed {leaf_input} {
  set driver [[$leaf_input getNet] getFirstOutput]
  if {$driver eq "NULL" || [repeater_kind [$driver getInst]] ne "buffer"} {
    return ""
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getBTermCount] > 0} {
        return [list [$leaf_input getInst] [$leaf_input getNet]]
      }
      if {[info exists ::env(MACRO_FEED_DEPTH)] && $::env(MACRO_FEED_DEPTH) ne ""
          && [net_depth [$iterm getNet]] < $::env(MACRO_FEED_DEPTH)} {
        if {[net_depth [$leaf_input getNet]] < $::env(MACRO_FEED_DEPTH)} {
          return ""
        }
        return [list [$leaf_input getInst] [$leaf_input getNet]]
      }
      return [list $inst [$iterm getNet]]
    }
  }
  return ""
}

# Walk up the tree through buffers from a net, at most the given number of
# levels, and never onto a net fewer than three buffers from the clock
# port: returns the net reached, the buffer that it feeds on the way and the
# levels climbed
proc net_depth {net} {
  set depth 0
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
    incr depth
  }
  return $depth
}

proc upstream_feed {net buffer levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [repeater_kind [$driver getInst]] ne "buffer"} {
      break
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [net_depth $input] < 3} {
      break
    }
    set net $input
    set buffer $inst
  }
  return [list $net $buffer $level]
}

proc new_clock_buffer {name master feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $buffer
}

# Feeds by clock arrival
#
# Where the flow's settings ask for it (MACRO_FEED=arrival), each macro's
# feed is the net that clocks the macro a set time before the registers that
# take its read data, rather than the nearest one. Arrivals are read at the
# fast corner, where the hold repair pays for an early macro clock, on the
# built tree with propagated clocks and wires estimated from the placement.
# Any buffer of the tree whose input has no inversion from the root can feed
# a macro, at any level allowed by MACRO_FEED_DEPTH: the leaves' own feeds
# alone are mostly one level above the leaves and arrive too late or, near
# the banks, on the branches right below the root, far too early.
set feed_by_arrival 0
if {[info exists ::env(MACRO_FEED)] && $::env(MACRO_FEED) ne ""} {
  if {$::env(MACRO_FEED) ne "arrival"} {
    error "MACRO_FEED is '$::env(MACRO_FEED)': empty or arrival"
  }
  set feed_by_arrival 1
}
#
# The macro clock pin should lead the mean of its read registers by 40 ps,
# and by 20 to 60 ps at worst: from about 65 ps on the read data need hold
# buffers, and the read address has little setup slack to give away. The two
# buffers of a macro's clock and their wires add about 35 ps at the fast
# corner, and each buffer of a chain about 15 ps more (release 1.4's tree).
# The estimate misses the built clock by up to about 12 ps, because the new
# branches load the tree, so a feed is taken within 10 ps of the lead.
set feed_lead 40
set feed_window 10
set pair_delay 35
set chain_delay 15

# Buffers of the tree that can feed a macro, each with its input net
proc tree_feeds {root} {
  set feeds {}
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
      if {$kind eq "buffer" && $inversions % 2 == 0 && [$net getBTermCount] == 0
          && !([info exists ::env(MACRO_FEED_DEPTH)] && $::env(MACRO_FEED_DEPTH) ne ""
               && [net_depth $net] < $::env(MACRO_FEED_DEPTH))} {
        lappend feeds [list $inst $iterm $inst $net]
      }
      set parity [expr {$inversions + ($kind eq "inverter")}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $parity]
        }
      }
    }
  }
  return $feeds
}

# Registers that a macro's read data reaches through at most six cells
proc read_registers {macro} {
  set registers {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [list [$iterm getNet] 0]
    }
  }
  set seen {}
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net depth
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[$sink findITerm CLK] ne "NULL"} {
        dict set registers [$sink getName] 1
        continue
      }
      if {$depth >= 6} {
        continue
      }
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $registers]
}

proc mean_register_arrival {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [fast_arrival $register/CLK]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Timing of the built tree
if {$feed_by_arrival} {
  read_estimated_timing -placement $::env(SDC_FUNC) 0
}
set feeds_of {}
set feed_arrivals {}
set read_pins {}

dict for {macro pairs} $pins_of {
  lassign [lindex $pairs 0] first_pin root
  set root_name [$root getName]
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_drivers $root]
  }
  lassign [centre [$first_pin getBBox]] x y
  set best ""
  set best_distance ""
  if {$feed_by_arrival} {
    set registers [read_registers [$first_pin getInst]]
    if {[llength $registers] == 0} {
      error "$macro: no register behind its read data"
    }
    set register_mean [mean_register_arrival $registers]
    set read_pin $first_pin
    foreach pair $pairs {
      if {[[[lindex $pair 0] getMTerm] getName] ne "wclk"} {
        set read_pin [lindex $pair 0]
        break
      }
    }
    dict set read_pins $macro [list $macro/[[$read_pin getMTerm] getName] $registers]
    set spot [channel_spot $read_pin]
    if {![dict exists $feeds_of $root_name]} {
      dict set feeds_of $root_name [tree_feeds $root]
    }
    set best_miss ""
    foreach candidate [dict get $feeds_of $root_name] {
      lassign $candidate leaf_inst leaf_input driver feed
      if {[dict exists $macro_buffers_on [$feed getName]] && [dict get $macro_buffers_on [$feed getName]] >= $most_per_net} {
        continue
      }

      # Chain buffers as the trunk below will place them. A chain starts at
      # the feed's driver and a lone first buffer beside the candidate, so
      # the arrival is read there: on a long net the two differ by 20 ps.
      set chain 0
      set tap $leaf_input
      if {[info exists ::env(MACRO_TRUNK_REACH)] && $::env(MACRO_TRUNK_REACH) ne ""} {
        lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
        set feed_span [expr {abs($feed_x - [lindex $spot 0]) + abs($feed_y - [lindex $spot 1])}]
        set reach [expr {$::env(MACRO_TRUNK_REACH) * [$block getDbUnitsPerMicron]}]
        set chain [expr {max(0, int(ceil($feed_span / double($reach))) - 2)}]
        if {$chain > 0} {
          set tap [$feed getFirstOutput]
        }
      }
      set tap_name [[$tap getInst] getName]/[[$tap getMTerm] getName]
      if {![dict exists $feed_arrivals $tap_name]} {
        dict set feed_arrivals $tap_name [fast_arrival $tap_name]
      }
      set lead [expr {$register_mean - [dict get $feed_arrivals $tap_name] - $pair_delay - $chain * $chain_delay}]
      set miss [expr {abs($lead - $feed_lead)}]
      lassign [centre [$driver getBBox]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]

      # Nearest within the window, else nearest to the lead
      set inside [expr {$miss <= $feed_window}]
      set best_inside [expr {$best_miss ne "" && $best_miss <= $feed_window}]
      if {$best eq "" || ($inside && (!$best_inside || $distance < $best_distance))
          || (!$inside && !$best_inside && $miss < $best_miss)} {
        set best $candidate
        set best_distance $distance
        set best_miss $miss
        set best_lead $lead
      }
    }
    if {$best ne ""} {
      puts [format "Clock tree: %s fed from %s, %.1f ps ahead of its %d read registers (estimate at FF)" $macro \
        [[lindex $best 3] getName] $best_lead [llength $registers]]
    }
  } else {
    foreach leaf [dict get $leaves_of $root_name] {
      if {[repeater_kind [lindex $leaf 0]] ne "buffer"} {
        continue
      }
      set feed [leaf_feed [lindex $leaf 1]]
      if {$feed eq ""} {
        continue
      }
      set feed_name [[lindex $feed 1] getName]
      if {[dict exists $macro_buffers_on $feed_name] && [dict get $macro_buffers_on $feed_name] >= $most_per_net} {
        continue
      }
      lassign [centre [[lindex $leaf 0] getBBox]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list {*}$leaf {*}$feed]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    foreach pair $pairs {
      [lindex $pair 0] connect $root
    }
    puts "Clock tree: $macro has no leaf on [$root getName], left on the root net"
    continue
  }
  lassign $best leaf_inst leaf_input driver feed
  dict incr macro_buffers_on [$feed getName]
  incr macro_buffers

  # Read clock (and the single clock of the ACM table): first buffer beside
  # the leaf's driver, second in the channel beside the pin
  set read_pairs {}
  set write_pairs {}
  foreach pair $pairs {
    if {[[[lindex $pair 0] getMTerm] getName] eq "wclk"} {
      lappend write_pairs $pair
    } else {
      lappend read_pairs $pair
    }
  }
  # Where the nearest free leaf is far, the first buffer goes halfway, so that
  # neither wire is longer than a buffer drives within the slew limit.
  # Where the flow's settings give a reach (um), a leaf farther than two
  # reaches off takes a chain of first buffers, one every reach or less.
  # The chain runs from the cell that drives the feed, which stands one level
  # up from the leaf's driver, or is the leaf's driver itself.
  set spot [channel_spot [lindex $read_pairs 0 0]]
  lassign [$driver getLocation] trunk_x trunk_y
  set span [expr {abs($trunk_x - [lindex $spot 0]) + abs($trunk_y - [lindex $spot 1])}]
  set repeaters 0
  lassign [$driver getLocation] driver_x driver_y
  if {[info exists ::env(MACRO_TRUNK_REACH)] && $::env(MACRO_TRUNK_REACH) ne ""} {
    lassign [[[$feed getFirstOutput] getInst] getLocation] driver_x driver_y
    set feed_span [expr {abs($driver_x - [lindex $spot 0]) + abs($driver_y - [lindex $spot 1])}]
    set reach [expr {$::env(MACRO_TRUNK_REACH) * [$block getDbUnitsPerMicron]}]
    set repeaters [expr {max(0, int(ceil($feed_span / double($reach))) - 2)}]
    if {$repeaters == 0} {
      lassign [$driver getLocation] driver_x driver_y
    }
  }
  set read_feed $feed
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {$index / double($repeaters + 2)}]
    set repeater [new_clock_buffer clkbuf_macro_${macro_buffers}_trunk_$index $trunk_buffer $read_feed \
      [expr {round($driver_x + $share * ([lindex $spot 0] - $driver_x))}] \
      [expr {round($driver_y + $share * ([lindex $spot 1] - $driver_y))}]]
    lappend macro_leaves $repeater
    set read_feed [[$repeater findITerm Y] getNet]
  }
  if {$repeaters > 0} {
    set share [expr {($repeaters + 1) / double($repeaters + 2)}]
    set trunk_x [expr {round($driver_x + $share * ([lindex $spot 0] - $driver_x))}]
    set trunk_y [expr {round($driver_y + $share * ([lindex $spot 1] - $driver_y))}]
  } elseif {$span > $long_wire} {
    set trunk_x [expr {($trunk_x + [lindex $spot 0]) / 2}]
    set trunk_y [expr {($trunk_y + [lindex $spot 1]) / 2}]
  }
  set trunk [new_clock_buffer clkbuf_macro_${macro_buffers}_trunk $trunk_buffer $read_feed $trunk_x $trunk_y]
  set buffer [new_clock_buffer clkbuf_macro_$macro_buffers $macro_buffer [[$trunk findITerm Y] getNet] {*}$spot]
  foreach pair $read_pairs {
    [lindex $pair 0] connect [[$buffer findITerm Y] getNet]
  }
  lappend macro_leaves $trunk $buffer
  puts [format "Clock tree: %s on %s from %s, beside %s (%.1f um)" $macro [$buffer getName] [$trunk getName] \
    [$leaf_inst getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

  # Write clock: a pair of its own where the tree allows a higher feed,
  # else a second buffer on the read clock's first one
  if {[llength $write_pairs] == 0} {
    continue
  }
  # The write pair's first buffer stands halfway between the feed's driver
  # and the channel, because the wire from a driver two levels up is too long
  # for one buffer to drive within the slew limit.
  lassign [upstream_feed $feed $driver 2] write_feed write_driver levels
  set spot [channel_spot [lindex $write_pairs 0 0]]

  # Halfway to a driver more than 60 um off, each wire would be over 30 um,
  # longer than any taken so far within the slew limit, so the write clock
  # stays on the read clock's first buffer.
  if {$levels > 0} {
    lassign [$write_driver getLocation] driver_x driver_y
    if {abs($driver_x - [lindex $spot 0]) + abs($driver_y - [lindex $spot 1]) > 2 * $write_reach} {
      set levels 0
    }
  }
  if {$levels > 0} {
    lassign [$write_driver getLocation] driver_x driver_y
    set trunk [new_clock_buffer clkbuf_macro_${macro_buffers}_write_trunk $trunk_buffer $write_feed \
      [expr {($driver_x + [lindex $spot 0]) / 2}] [expr {($driver_y + [lindex $spot 1]) / 2}]]
    lappend macro_leaves $trunk
  }
  set buffer [new_clock_buffer clkbuf_macro_${macro_buffers}_write $macro_buffer [[$trunk findITerm Y] getNet] {*}$spot]
  foreach pair $write_pairs {
    [lindex $pair 0] connect [[$buffer findITerm Y] getNet]
  }
  lappend macro_leaves $buffer
  puts [format "Clock tree: %s write clock on %s from %s, %d levels above its read clock's feed" $macro \
    [$buffer getName] [[[$trunk findITerm A] getNet] getName] $levels]
}

# Spare flip-flops on a leaf net of their clock: the net of the register
# nearest to each, behind that register's clock gate where it has one, so
# that the net grows by a short branch and the spare runs on the clock of
# the logic around it. A leaf net takes one group's pair at most, because a
# net that picks up several groups stretches across all of them.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Where the flow's settings ask for free-running spares, a spare flip-flop
# joins the nearest net of the tree with no clock gate above it instead: a
# leaf of free-running registers, or a net that feeds clock gates or
# buffers, at least three buffers from the clock port. Free-running leaves
# are few where most registers sit behind gates, and a net into the gates
# runs at the full clock one gate delay earlier, which a spare that a metal
# fix takes can live with.
proc free_clock_depth {net} {
  set depth 0
  while {$depth < 32} {
    if {[$net getBTermCount] > 0} {
      return $depth
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return -1
    }
    set net [$input getNet]
    incr depth
  }
  return -1
}
set spare_clock_free [expr {[info exists ::env(SPARE_CLOCK)] && $::env(SPARE_CLOCK) eq "free"}]

set spares_per_leaf 2
set spare_leaves {}
set sinks_of {}
set port_of {}
if {$spare_clock_free} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    if {[free_clock_depth $net] < 3} {
      continue
    }
    set port [clock_port_of $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend sinks_of $port [list {*}[[$iterm getInst] getLocation] $net]
      }
    }
  }
} else {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match ICG* [$master getName]]} {
      continue
    }
    set net [$clock getNet]
    if {![dict exists $port_of [$net getName]]} {
      dict set port_of [$net getName] [clock_port_of $net]
    }
    dict lappend sinks_of [dict get $port_of [$net getName]] [list {*}[$inst getLocation] $net]
  }
}
foreach pair $spare_clocks {
  lassign $pair iterm root
  set port [clock_port_of $root]
  if {![dict exists $sinks_of $port]} {
    error "no register on the clock of [$root getName] for [[$iterm getInst] getName]"
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance ""
  foreach sink [dict get $sinks_of $port] {
    lassign $sink sink_x sink_y net
    if {!$spare_clock_free && [dict exists $spare_leaves [$net getName]]
        && [dict get $spare_leaves [$net getName]] >= $spares_per_leaf} {
      continue
    }
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net left for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  dict incr spare_leaves [$best getName]
  dict set spare_reach [[$iterm getInst] getName] $best_distance
}
puts [format "Clock tree: %d spare flip-flops on %d clock nets" [llength $spare_clocks] [dict size $spare_leaves]]

# A free-running spare pair hangs on a buffer of its own, beside the load of
# the tree nearest to its first flip-flop, on that load's net: the net above
# carries one more pin and no long wire, and the tree's timing stays as it
# was built.
if {$spare_clock_free} {
  set dbu [$block getDbUnitsPerMicron]
  set pairs {}
  foreach pair $spare_clocks {
    set iterm [lindex $pair 0]
    regexp {^(spare_\d+)_dff_} [[$iterm getInst] getName] -> group
    dict lappend pairs $group $iterm
  }
  set spare_buffers 0
  set farthest 0
  dict for {group iterms} $pairs {
    set first [lindex $iterms 0]
    set net [$first getNet]
    lassign [[$first getInst] getLocation] x y
    set spot ""
    set spot_distance ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match spare_*_dff_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$spot_distance eq "" || $distance < $spot_distance} {
        set spot [list [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]]
        set spot_distance $distance
      }
    }
    set farthest [expr {max($farthest, $spot_distance)}]
    set pins {}
    foreach iterm $iterms {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
    incr spare_buffers
    insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L -location $spot \
      -buffer_name clkbuf_${group} -net_name clknet_${group}
  }
  puts [format "Clock tree: %d spare clock buffers on free-running nets, spare groups up to %.1f um from the load beside their buffer" \
    $spare_buffers [expr {$farthest / double($dbu)}]]
}

# Repairs would size these buffers, take them out or move the second ones
# out of the channels, which fill with hold buffers: they keep their cells,
# and the second ones their places.
detailed_placement
foreach buffer $macro_leaves {
  if {![string match *_trunk [$buffer getName]]} {
    $buffer setPlacementStatus FIRM
  }
  set_dont_touch [get_cells [$buffer getName]]
}

source [file join [file dirname [info script]] restitch.tcl]

# Repair at both corners
#
# Sign-off reads hold on the flat design 4 to 6 ps worse than a block alone,
# and extraction moves it a few more, so hold is repaired to 10 ps.
read_estimated_timing -placement $::env(SDC_FUNC)

# Macro clock leads as built
if {$feed_by_arrival} {
  dict for {macro read} $read_pins {
    lassign $read pin registers
    puts [format "Clock tree: %s read clock %.1f ps ahead of its read registers at FF" $macro \
      [expr {[mean_register_arrival $registers] - [fast_arrival $pin]}]]
  }
}

# Clock nets over the slew target
#
# The macros' first buffers join nets that the tree builder sized without
# them, such as the root buffer's net, and hold buffers and legalization
# move the loads again. The driver of every clock net with a pin over the
# target at the slow corner is sized up a step, until no pin is over or the
# driver is the largest buffer. The sizing keeps 3 ps in hand for the routed
# wires, and runs again after the repairs.
set clock_buffer_sizes {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend clock_buffer_sizes BUFx${size}_ASAP7_75t_L
}
proc size_clock_drivers {target} {
  set block [ord::get_db_block]
  set_max_transition $target -clock_path [all_clocks]
  for {set round 0} {$round < [llength $::clock_buffer_sizes]} {incr round} {
    set resized {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || ![sta::is_clock $pin]} {
        continue
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {[$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      set size [lsearch $::clock_buffer_sizes [[$driver getMaster] getName]]
      if {$size < 0 || $size == [llength $::clock_buffer_sizes] - 1 || [dict exists $resized [$driver getName]]} {
        continue
      }
      set larger [lindex $::clock_buffer_sizes [expr {$size + 1}]]
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      replace_cell [get_cells [$driver getName]] $larger
      $driver setDoNotTouch $held
      dict set resized [$driver getName] $larger
    }
    if {[dict size $resized] == 0} {
      break
    }
    puts "Clock tree: drivers sized up for a slew of $target ps: $resized"
    estimate_parasitics -placement
  }
  set_max_transition $::clock_slew -clock_path [all_clocks]
}
# Clock port buffers
#
# The port's driver would drive the long wire from the pin to the root
# buffer, and the root buffer's input then sits at the slew target. A clock
# buffer beside the pin takes that wire and adds the same delay to every
# register of the clock.
set dbu [$block getDbUnitsPerMicron]
set port_delays 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [centre [$bterm getBBox]] x y
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx16f_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_port_[get_full_name $port] -net_name clknet_port_[get_full_name $port]
  }
}
detailed_placement
estimate_parasitics -placement

size_clock_drivers [expr {$clock_slew - 3}]

# Output port registers' clock arrival
#
# Output budgets count from the mean clock arrival at the registers. A
# register that the tree clocks well before the mean drives its port early at
# the fast corner, and each bit of the port then takes hold buffers. Where the
# flow's settings give a bound (ps), the clock gate or leaf buffer ahead of
# such registers takes a buffer at its clock input, one at a time, until
# their mean arrival is within the bound. Sign-off allows the port registers
# 5% of the period either side of the mean.

# The clock gate above a register, through the buffers of its gated tree,
# else the leaf buffer that drives its clock pin
proc clock_gate_above {register} {
  set leaf [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
  set inst $leaf
  for {set depth 0} {$depth < 6} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return [$leaf getName]
}

# Registers of core_clk that drive an output port through buffers and
# inverters, by the clock gate or leaf buffer above them
proc output_port_registers {} {
  set groups {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"} {
          dict lappend groups [clock_gate_above $inst] [$inst getName]
        }
        break
      }
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $groups
}
if {[info exists ::env(PORT_CLOCK_BOUND_PS)] && $::env(PORT_CLOCK_BOUND_PS) ne ""} {
  read_estimated_timing -placement $::env(SDC_FUNC) 0
  set delayed {}
  for {set round 0} {$round < 3} {incr round} {
    set mean [mean_clock_arrival core_clk fast]
    set added 0
    dict for {driver registers} [output_port_registers] {
      set inst [$block findInst $driver]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      set sum 0.0
      foreach register $registers {
        set sum [expr {$sum + [fast_arrival $register/CLK]}]
      }
      set offset [expr {$sum / [llength $registers] - $mean}]
      if {$offset >= -$::env(PORT_CLOCK_BOUND_PS)} {
        continue
      }
      lassign [$inst getLocation] x y
      set name clkbuf_port_delay_[incr port_delays]
      insert_buffer -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
      puts [format "Clock tree: %s ahead of %s, whose %d output port registers were %.1f ps before the mean" \
        $name $driver [llength $registers] [expr {-$offset}]]
      incr added
    }
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Write clocks still over the slew target
#
# A write clock fed from higher up whose first buffer's input is still over
# the target after sizing goes back onto the read clock's first buffer, as a
# write clock without a higher feed has it. Its write pins then lose the
# levels they gained, and the hold repair after routing covers them.
proc refeed_write_clocks {target} {
  set block [ord::get_db_block]
  set_max_transition $target -clock_path [all_clocks]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $::clock_slew -clock_path [all_clocks]
  set moved {}
  foreach {line number} [regexp -all -inline -line {^clkbuf_macro_(\d+)_write_trunk/A\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set trunk [$block findInst clkbuf_macro_${number}_write_trunk]
    set write_buffer [$block findInst clkbuf_macro_${number}_write]
    set read_trunk [$block findInst clkbuf_macro_${number}_trunk]
    if {$trunk eq "NULL" || $write_buffer eq "NULL" || $read_trunk eq "NULL"} {
      error "write clock of macro buffer $number: its buffers are not where the tree put them"
    }
    set write_net [[$trunk findITerm Y] getNet]
    set held [$write_buffer isDoNotTouch]
    $write_buffer setDoNotTouch 0
    [$write_buffer findITerm A] disconnect
    [$write_buffer findITerm A] connect [[$read_trunk findITerm Y] getNet]
    $write_buffer setDoNotTouch $held
    # A spare clock buffer may hang beside the write buffer on its net, which goes with the trunk: it moves along,
    # or its input is left open.
    foreach iterm [$write_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect [[$read_trunk findITerm Y] getNet]
        $load setDoNotTouch $held
      }
    }
    $trunk setDoNotTouch 0
    foreach iterm [$trunk getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $trunk
    odb::dbNet_destroy $write_net
    lappend moved clkbuf_macro_${number}_write
  }
  return $moved
}

# With feeds by arrival, the read feeds sit higher in the tree, and so do the
# write clocks above them. Those over the slew target go back before the
# repair as well, so that the hold repair sees the clock that their write
# pins keep: taken back only after it, they left write data short of hold.
if {$feed_by_arrival} {
  set refed [refeed_write_clocks [expr {$clock_slew - 3}]]
  if {[llength $refed] > 0} {
    puts "Clock tree: write clocks back on their read clock's first buffer before the repair: $refed"
    estimate_parasitics -placement
    size_clock_drivers [expr {$clock_slew - 3}]
    detailed_placement
  }
}

report_clock_skew > [file join $report_dir 4_cts_skew.rpt]
set hold_margin 10
repair_timing_both $hold_margin
detailed_placement
size_clock_drivers [expr {$clock_slew - 3}]
detailed_placement

# Write clocks over the slew target after the repair
set refed [refeed_write_clocks [expr {$clock_slew - 3}]]
if {[llength $refed] > 0} {
  puts "Clock tree: write clocks back on their read clock's first buffer: $refed"
  estimate_parasitics -placement
  size_clock_drivers [expr {$clock_slew - 3}]
  detailed_placement
}
# A channel buffer that the sizing above made wider can overlap its
# neighbour, since it keeps its place: such buffers are legalized once more.
if {[catch {check_placement}]} {
  set firm {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match clkbuf_macro_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  detailed_placement
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  check_placement
}

write_checkpoint_files 4_cts
read_estimated_timing -placement $::env(SDC_FUNC) 0
write_sdc [layout_path 4_cts.sdc]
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
