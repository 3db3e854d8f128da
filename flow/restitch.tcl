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

set links_before 0
set links_after 0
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
  set order [concat [list $first] {*}[dict values $runs] [list $last]]
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[dict get $leaf_of [lindex $order $index]] ne [dict get $leaf_of [lindex $order $index-1]]} {
      incr links_after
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
