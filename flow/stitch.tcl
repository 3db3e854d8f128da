# Scan chains by location
#
# Sourced by the placement stage after the first global placement. The core
# clock's flops are cut into 15 strips of equal count from west to east, and
# the APB clock's flops form chain 15. A chain runs north through the west
# half of its strip and back south through the east half, so that both of its
# ends are near its pins on the south edge. SDFH has only QN, so every stage
# inverts.

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 15
set leaf_loads 24

# Clock domain of a flop: the port that its clock comes from, through clock
# gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

set flops_by_root {}
set root_of {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend flops_by_root $root $inst
  dict set root_of $inst $root
}
if {[dict size $flops_by_root] != 2} {
  error "expected two clock domains, found [dict keys $flops_by_root]"
}
set roots [lsort -decreasing -command {apply {{a b} {
  expr {[llength [dict get $::flops_by_root $a]] - [llength [dict get $::flops_by_root $b]]}
}}} [dict keys $flops_by_root]]
lassign $roots core_root apb_root

# First stages of synchronizers: D from a flop of the other clock, through
# nothing but buffers and inverters (QN-only flops put an inverter on most
# register-to-register wires)
proc source_flop {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop_master [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set first_stages {}
foreach inst [dict keys $root_of] {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    continue
  }
  set source_root [clock_root [[$source findITerm CLK] getNet]]
  if {$source_root ne "" && $source_root ne [dict get $root_of $inst]} {
    dict set first_stages $inst 1
  }
}
puts "Scan: [dict size $first_stages] synchronizer first stages kept off chain ends"

proc location_key {inst axis} {
  lassign [$inst getLocation] x y
  return [expr {$axis eq "x" ? $x : $y}]
}
proc sort_by {insts axis {order -increasing}} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [location_key $inst $axis] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer $order -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# North through the west half, south through the east half
proc serpentine {insts} {
  set by_x [sort_by $insts x]
  set half [expr {[llength $by_x] / 2}]
  return [concat [sort_by [lrange $by_x 0 [expr {$half - 1}]] y] \
    [sort_by [lrange $by_x $half end] y -decreasing]]
}

# Move a synchronizer first stage away from either end of a chain
proc clear_ends {chain} {
  foreach end {first last} {
    set index [expr {$end eq "first" ? 0 : [llength $chain] - 1}]
    set step [expr {$end eq "first" ? 1 : -1}]
    if {![dict exists $::first_stages [lindex $chain $index]]} {
      continue
    }
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
      if {![dict exists $::first_stages [lindex $chain $other]]} {
        set swap [lindex $chain $other]
        lset chain $other [lindex $chain $index]
        lset chain $index $swap
        break
      }
    }
  }
  return $chain
}

set chains {}
set core_flops [sort_by [dict get $flops_by_root $core_root] x]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [clear_ends [serpentine [lrange $core_flops $first $last]]]
}
lappend chains [clear_ends [serpentine [dict get $flops_by_root $apb_root]]]

# Port nets
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_instance {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# The constant that synthesis left on each scan output goes, with its cells
proc clear_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
      $pin disconnect
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[$input getITermCount] == 1 && [$input getBTermCount] == 0} {
        set tie [[$input get1stITerm] getInst]
        [$input get1stITerm] disconnect
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
      }
    }
  }
}

set scan_enable [port_net scan_en]
set chain_file [open [layout_path scan_chains.txt] w]
puts $chain_file "# chain index, clock port, scan in, scan out, length; then its flops from scan in to scan out"
puts $chain_file "# every stage inverts (SI to QN)"
set index 0
foreach chain $chains {
  set root [expr {$index < $core_chains ? $core_root : $apb_root}]
  puts $chain_file "chain $index $root scan_in\[$index\] scan_out\[$index\] [llength $chain]"

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
    puts $chain_file "  [$inst getName]"
  }

  set scan_out [port_net "scan_out\[$index\]"]
  clear_drivers $scan_out
  set last [lindex $chain end]
  set buffer [new_instance BUFx4_ASAP7_75t_L scan_out_buffer_$index [$last getLocation]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out

  # scan_en tree: a leaf buffer for each run of flops along the chain, and
  # one buffer for the chain
  set chain_net [odb::dbNet_create $block scan_en_chain_$index]
  set leaves {}
  for {set first 0} {$first < [llength $chain]} {incr first $leaf_loads} {
    set group [lrange $chain $first [expr {$first + $leaf_loads - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set leaf_name scan_en_leaf_${index}_[llength $leaves]
    set leaf [new_instance BUFx4_ASAP7_75t_L $leaf_name $centre]
    # the net must not share the buffer's name, or netlist readers refuse the design
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    [$leaf findITerm Y] connect $leaf_net
    [$leaf findITerm A] connect $chain_net
    foreach inst $group {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $leaf_net
    }
    lappend leaves $centre
  }
  set sum_x 0
  set sum_y 0
  foreach centre $leaves {
    incr sum_x [lindex $centre 0]
    incr sum_y [lindex $centre 1]
  }
  set root_buffer [new_instance BUFx12f_ASAP7_75t_L scan_en_chain_buffer_$index \
    [list [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]]
  [$root_buffer findITerm Y] connect $chain_net
  [$root_buffer findITerm A] connect $scan_enable
  incr index
}
close $chain_file
puts "Scan: [llength $chains] chains stitched, lengths [lmap chain $chains {llength $chain}]"
