# Scan chains in clock-leaf order
#
# Sourced by the clock tree stage once the tree is built. The placement stage
# stitched each chain by location, before there was a tree, so neighbours on
# a chain often hang on different leaves, or on both sides of a clock gate.
# The link from one flop's QN to the next one's SI is short, and at the fast
# corner the skew and the derate on the unshared part of the tree outgrow
# it: a hold buffer on nearly every such link. Each chain keeps its flops
# and its two ends, and its flops are put in runs that share a leaf net. A
# run keeps the order that the flops had along the chain, and runs follow
# each other by the place of their first flop, so the chain still winds
# north and back south through its strip.

set block [ord::get_db_block]

# Chains as the placement stage wrote them
set handle [open [layout_path scan_chains.txt]]
set chains {}
set headers {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain } $line]} {
    lappend headers $line
    lappend chains {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan chain flop $name is not in the design"
    }
    lset chains end [concat [lindex $chains end] [list $inst]]
  }
}
close $handle

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Buffers left with no load once their chain link moved
proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# Where the flow's settings ask for it, the runs also follow the clock: a
# link whose capturing flop is clocked later than its launching one needs
# the difference in hold delay, one clocked earlier needs none. From the
# next few runs along the chain, each step takes the latest run that is not
# clocked after the run before it, else the earliest, and a run that has
# been passed over as often as there are runs in the window is taken next,
# so the chain still keeps to its strip. Under the tree order each step
# takes the run whose leaf shares the most of the tree with the run before
# it instead, the earliest clocked among equals: at the fast corner a link
# must cover the derate on the part of the tree that its two ends do not
# share, which outweighs the nominal difference of their arrivals.
set scan_by_arrival [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) in {arrival tree}}]
set scan_by_tree [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "tree"}]
set scan_window 6
if {$scan_by_arrival} {
  read_estimated_timing -placement $::env(SDC_FUNC)
}
set leaf_arrivals {}
proc leaf_arrival {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::leaf_arrivals [$net getName]]} {
    dict set ::leaf_arrivals [$net getName] [fast_arrival [$inst getName]/CLK]
  }
  return [dict get $::leaf_arrivals [$net getName]]
}
# The drivers from a leaf net up to the clock port, root first
set leaf_paths {}
proc leaf_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::leaf_paths [$net getName]]} {
    set path {}
    set up $net
    for {set depth 0} {$depth < 32 && [$up getBTermCount] == 0} {incr depth} {
      set driver [$up getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set path [linsert $path 0 [$cell getName]]
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set up [$input getNet]
    }
    dict set ::leaf_paths [$net getName] $path
  }
  return [dict get $::leaf_paths [$net getName]]
}

# Cells of the tree that two leaves share, from the root down
proc shared_depth {one other} {
  set path [leaf_path $one]
  set other_path [leaf_path $other]
  set depth 0
  while {$depth < [llength $path] && $depth < [llength $other_path]
         && [lindex $path $depth] eq [lindex $other_path $depth]} {
    incr depth
  }
  return $depth
}

proc runs_by_arrival {runs arrival {previous ""}} {
  set passed [lrepeat [llength $runs] 0]
  set order {}
  while {[llength $runs] > 0} {
    set window [lrange $runs 0 [expr {$::scan_window - 1}]]
    set pick -1
    if {[llength $passed] > 0 && [lindex $passed 0] >= $::scan_window} {
      set pick 0
    } else {
      set best_safe ""
      set best_any ""
      set best_shared ""
      for {set index 0} {$index < [llength $window]} {incr index} {
        set time [leaf_arrival [lindex $window $index 0]]
        if {$time <= $arrival && ($best_safe eq "" || $time > [lindex $best_safe 1])} {
          set best_safe [list $index $time]
        }
        if {$best_any eq "" || $time < [lindex $best_any 1]} {
          set best_any [list $index $time]
        }
        if {$::scan_by_tree && $previous ne ""} {
          set shared [shared_depth $previous [lindex $window $index 0]]
          if {$best_shared eq "" || $shared > [lindex $best_shared 1]
              || ($shared == [lindex $best_shared 1] && $time < [lindex $best_shared 2])} {
            set best_shared [list $index $shared $time]
          }
        }
      }
      if {$best_shared ne ""} {
        set pick [lindex $best_shared 0]
      } else {
        set pick [lindex [expr {$best_safe ne "" ? $best_safe : $best_any}] 0]
      }
    }
    lappend order [lindex $runs $pick]
    set arrival [leaf_arrival [lindex $runs $pick 0]]
    set previous [lindex $runs $pick end]
    set runs [lreplace $runs $pick $pick]
    set passed [lreplace $passed $pick $pick]
    for {set index 0} {$index < $pick} {incr index} {
      lset passed $index [expr {[lindex $passed $index] + 1}]
    }
  }
  return $order
}

set links_before 0
set links_after 0
set late_links 0
set new_chains {}
foreach chain $chains {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set middle [lrange $chain 1 end-1]

  set leaf_of {}
  foreach inst $chain {
    dict set leaf_of $inst [[$inst findITerm CLK] getNet]
  }
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[dict get $leaf_of [lindex $chain $index]] ne [dict get $leaf_of [lindex $chain $index-1]]} {
      incr links_before
    }
  }

  # Runs in order of their first flop along the chain
  set runs {}
  foreach inst $middle {
    dict lappend runs [[dict get $leaf_of $inst] getName] $inst
  }
  if {$scan_by_arrival} {
    set order [concat [list $first] {*}[runs_by_arrival [dict values $runs] [leaf_arrival $first] $first] [list $last]]
  } else {
    set order [concat [list $first] {*}[dict values $runs] [list $last]]
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[dict get $leaf_of [lindex $order $index]] ne [dict get $leaf_of [lindex $order $index-1]]} {
      incr links_after
      if {$scan_by_arrival && [leaf_arrival [lindex $order $index]] > [leaf_arrival [lindex $order $index-1]]} {
        incr late_links
      }
    }
  }

  # New links: each SI from the QN of the flop before it
  for {set index 1} {$index < [llength $order]} {incr index} {
    set si [[lindex $order $index] findITerm SI]
    set old [$si getNet]
    set new [qn_net [lindex $order $index-1]]
    if {$old eq $new} {
      continue
    }
    $si disconnect
    $si connect $new
    remove_unloaded $old
  }
  lappend new_chains $order
}
puts "Scan: links between two clock leaf nets $links_before before, $links_after after"
if {$scan_by_arrival} {
  puts "Scan: $late_links of these links capture on a later clock than they launch on"
}

# The chain file for the final design
set handle [open [layout_path 4_cts_scan_chains.txt] w]
puts $handle "# chain index, clock port, scan in, scan out, length; then its flops from scan in to scan out"
puts $handle "# every stage inverts (SI to QN)"
puts $handle "# chains of the clock tree stage, in clock-leaf order"
foreach header $headers order $new_chains {
  puts $handle $header
  foreach inst $order {
    puts $handle "  [$inst getName]"
  }
}
close $handle
