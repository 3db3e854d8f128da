# Release 1.2 change in metal: read-only writes end with pslverr, and ID reads 0x4E4D_0101
#
# Runs on release 1.1's final database. The new logic is built from the spare
# cells that the placement stage left beside the register block: no cell is
# added, removed, moved or resized. Only connections change, and the nets
# that they touch are routed again.

set ::timing_corners {slow fast}
source [file join $::env(FLOW_DIR) views.tcl]
read_db $::env(ECO_START)
source_for_stack $::env(RC_TCL)

# The design's own layers. With a lower top layer, the detailed router routes
# anew every net that has wire above it (about 8,000), and global routes held
# to M2-M4 did not keep it off M5 and M6 either.
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set report_dir [layout_path reports]
file mkdir $report_dir

# Registers of the register block, by the name that synthesis gave them,
# with the database's escapes taken out
set ::registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {u_regs.*$_*} $name] && [$inst findITerm QN] ne "NULL"} {
    dict set ::registers [string range $name 0 [expr {[string first "\$_" $name] - 1}]] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers u_regs.$name]} {
    error "ECO: no register u_regs.$name in the database"
  }
  return [dict get $::registers u_regs.$name]
}

# The patch
#
# Each gate is a spare kind, its input pins with their signals, and the
# register whose D it drives, if any. A signal is a register's QN (q:), the
# net on a register's D before the change (d:), or a patch gate's output.
# Registers give QN only, so the decode works on inverted bits: the NAND of
# two QNs is the OR of the two bits.
#
# ID bit 0: cfg_rdata[0] also loads 1 in DECODE when the address is 0x000.
# cfg_err: also loads 1 in DECODE on a write outside the ACM table, that is
# unless the address is aligned with bits 11:10 = 01.
set patch {
  id_or_0_1     nand2 {A q:access_addr[0] B q:access_addr[1]} {}
  id_or_2_3     nand2 {A q:access_addr[2] B q:access_addr[3]} {}
  id_or_4_5     nand2 {A q:access_addr[4] B q:access_addr[5]} {}
  id_or_6_7     nand2 {A q:access_addr[6] B q:access_addr[7]} {}
  id_or_8_9     nand2 {A q:access_addr[8] B q:access_addr[9]} {}
  id_or_10_11   nand2 {A q:access_addr[10] B q:access_addr[11]} {}
  id_zero_0_3   nor2  {A id_or_0_1 B id_or_2_3} {}
  id_zero_4_7   nor2  {A id_or_4_5 B id_or_6_7} {}
  id_zero_8_11  nor2  {A id_or_8_9 B id_or_10_11} {}
  state_0       inv   {A q:state[0]} {}
  not_decode    nand2 {A state_0 B q:state[1]} {}
  id_nonzero    nand2 {A id_zero_0_3 B id_zero_4_7} {}
  id_decode     nor2  {A not_decode B id_nonzero} {}
  id_rdata_0    ao22  {A1 d:cfg_rdata[0] A2 d:cfg_rdata[0] B1 id_decode B2 id_zero_8_11} {cfg_rdata[0]}
  addr_10       inv   {A q:access_addr[10]} {}
  not_table_hi  nand2 {A q:access_addr[11] B addr_10} {}
  write_decode  nor2  {A q:access_write B not_decode} {}
  err_write_n   oai21 {A1 id_or_0_1 A2 not_table_hi B write_decode} {}
  err_old_n     inv   {A d:cfg_err} {}
  err_next      nand2 {A err_old_n B err_write_n} {cfg_err}
}

# Gates that a spare of another kind can stand in for, with the logic
# gate's pins joined: OAI21 with A1 and A2 together is a NAND2, and AOI21 or
# AOI22 with their pairs together is a NOR2.
set stand_ins {
  nand2 {nand2 {A A B B} oai21 {A {A1 A2} B B}}
  nor2 {nor2 {A A B B} aoi21 {A {A1 A2} B B} aoi22 {A {A1 A2} B {B1 B2}}}
  inv {inv {A A}}
  ao22 {ao22 {A1 A1 A2 A2 B1 B1 B2 B2}}
  oai21 {oai21 {A1 A1 A2 A2 B B}}
}
proc spare_kind {inst} {
  regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
  return $kind
}
proc candidates {free kind} {
  set found {}
  foreach {spare_kind pins} [dict get $::stand_ins $kind] {
    if {[dict exists $free $spare_kind]} {
      lappend found {*}[dict get $free $spare_kind]
    }
  }
  return $found
}
proc take {free inst} {
  set kind [spare_kind $inst]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  return $free
}
proc give_back {free inst} {
  dict lappend free [spare_kind $inst] $inst
  return $free
}

# Free spares: every input on its group's tie net, the output open
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index] || $kind in {tie dff}} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]])} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}

# Spare choice
#
# Each gate first takes the free spare that can stand in for it nearest the
# middle of what it joins. The choice is then improved gate by gate, moving a
# gate to another free spare or swapping it with a gate of its kind, while the
# half-perimeter wire length of the patch's nets falls.
set chosen {}
set signal_net {}
set ::signal_place {}
proc source_of {signal} {
  if {[regexp {^q:(.*)$} $signal -> name]} {
    return [center [register $name]]
  }
  if {[regexp {^d:(.*)$} $signal -> name]} {
    set net [[[register $name] findITerm D] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [center [$iterm getInst]]
      }
    }
    error "ECO: the D net of $name has no driver"
  }
  return [dict get $::signal_place $signal]
}
foreach {gate kind pins target} $patch {
  set points {}
  foreach {pin signal} $pins {
    lappend points [source_of $signal]
  }
  if {$target ne ""} {
    lappend points [center [register $target]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set best ""
  set best_distance 1e9
  foreach inst [candidates $free $kind] {
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free $kind spare left for $gate"
  }
  set free [take $free $best]
  dict set chosen $gate $best
  dict set ::signal_place $gate [center $best]
}

# Nets of the patch: fixed points and the gates on each
set patch_nets {}
foreach {gate kind pins target} $patch {
  foreach {pin signal} $pins {
    if {![dict exists $patch_nets $signal]} {
      dict set patch_nets $signal [list [expr {[dict exists $chosen $signal] ? {} : [list [source_of $signal]]}] \
        [expr {[dict exists $chosen $signal] ? [list $signal] : {}}]]
    }
    lassign [dict get $patch_nets $signal] fixed gates
    dict set patch_nets $signal [list $fixed [lsort -unique [concat $gates $gate]]]
  }
  if {$target ne ""} {
    set fixed [list [center [register $target]]]
    if {[dict exists $patch_nets $gate]} {
      lassign [dict get $patch_nets $gate] other gates
      set fixed [concat $fixed $other]
    }
    dict set patch_nets $gate [list $fixed [list $gate]]
  } elseif {![dict exists $patch_nets $gate]} {
    dict set patch_nets $gate [list {} [list $gate]]
  }
}
proc wire_length {chosen} {
  set total 0.0
  dict for {signal net} $::patch_nets {
    lassign $net fixed gates
    set points $fixed
    foreach gate $gates {
      lappend points [center [dict get $chosen $gate]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}
set kinds {}
foreach {gate kind pins target} $patch {
  dict set kinds $gate $kind
}
set length [wire_length $chosen]
puts [format "ECO: patch wire length %.1f um at the first choice" $length]
set improved 1
while {$improved} {
  set improved 0
  dict for {gate kind} $kinds {
    set current [dict get $chosen $gate]
    lassign [center $current] cx cy
    set options {}
    foreach inst [candidates $free $kind] {
      lassign [center $inst] x y
      if {abs($x - $cx) + abs($y - $cy) < 40.0} {
        lappend options [list free $inst]
      }
    }
    dict for {other inst} $chosen {
      if {$other ne $gate && [dict get $kinds $other] eq $kind} {
        lappend options [list swap $other]
      }
    }
    foreach option $options {
      lassign $option how what
      set trial $chosen
      if {$how eq "free"} {
        dict set trial $gate $what
      } else {
        dict set trial $gate [dict get $chosen $what]
        dict set trial $what $current
      }
      set trial_length [wire_length $trial]
      if {$trial_length < $length - 0.01} {
        if {$how eq "free"} {
          set free [give_back [take $free $what] $current]
        }
        set chosen $trial
        set length $trial_length
        set current [dict get $chosen $gate]
        set improved 1
      }
    }
  }
}
dict for {gate inst} $chosen {
  dict set ::signal_place $gate [center $inst]
}
puts [format "ECO: patch wire length %.1f um after improvement" $length]

# The register that each gate's cone ends at, and how far its spare lies
set cone_end {}
set order {}
foreach {gate kind pins target} $patch {
  set order [linsert $order 0 [list $gate $pins $target]]
}
foreach entry $order {
  lassign $entry gate pins target
  if {$target ne ""} {
    dict lappend cone_end $gate $target
  }
  foreach {pin signal} $pins {
    if {[dict exists $chosen $signal]} {
      foreach end [dict get $cone_end $gate] {
        if {![dict exists $cone_end $signal] || $end ni [dict get $cone_end $signal]} {
          dict lappend cone_end $signal $end
        }
      }
    }
  }
}
set farthest 0.0
set used_file [open [layout_path spares_used.txt] w]
puts $used_file "# spare\tmaster\tx_um\ty_um\tgate\tfeeds\tdistance_um"
dict for {gate inst} $chosen {
  lassign [center $inst] x y
  set distances {}
  foreach end [dict get $cone_end $gate] {
    lassign [center [register $end]] rx ry
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    set farthest [expr {max($farthest, $distance)}]
    lappend distances [format %.1f $distance]
  }
  puts $used_file [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] $x $y $gate \
    [join [dict get $cone_end $gate] ,] [join $distances ,]]
}
close $used_file
puts [format "ECO: %d spares used, farthest %.1f um from the register that it feeds" [dict size $chosen] $farthest]

# Connections
#
# The nets on the D pins are taken before any pin moves, since the patch
# reads them. Every net that gains or loses a pin loses its wires.
global_route -start_incremental
set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
foreach {gate kind pins target} $patch {
  foreach {pin signal} $pins {
    if {[regexp {^q:(.*)$} $signal -> name]} {
      dict set signal_net $signal [[[register $name] findITerm QN] getNet]
    } elseif {[regexp {^d:(.*)$} $signal -> name]} {
      dict set signal_net $signal [[[register $name] findITerm D] getNet]
    }
  }
}
# Spares and their tie nets are kept from the repairs by dont_touch, which
# also refuses new connections: it is lifted while they are joined and set
# again after.
dict for {gate inst} $chosen {
  $inst setDoNotTouch 0
}
foreach {gate kind pins target} $patch {
  set inst [dict get $chosen $gate]
  set net [odb::dbNet_create $block eco1_$gate]
  dict set signal_net $gate $net
  [$inst findITerm Y] connect $net
  touch $net
}
foreach {gate kind pins target} $patch {
  set inst [dict get $chosen $gate]
  set joined [dict get [dict get $stand_ins $kind] [spare_kind $inst]]
  foreach {pin signal} $pins {
    foreach spare_pin [dict get $joined $pin] {
      set iterm [$inst findITerm $spare_pin]
      set tie [$iterm getNet]
      touch $tie
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
      $iterm connect [dict get $signal_net $signal]
    }
    touch [dict get $signal_net $signal]
  }
  if {$target ne ""} {
    set iterm [[register $target] findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signal_net $gate]
  }
}
dict for {gate inst} $chosen {
  $inst setDoNotTouch 1
}
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open [file join $report_dir eco1_nets.txt] w]
puts $handle [join [lsort [dict keys $::touched]] "\n"]
close $handle
puts "ECO: [dict size $::touched] nets lose their wires"
global_route -end_incremental

# Detailed route
#
# A pin without access point (DRT-1231) can stop the router on nets that
# were not touched: those lose their wires too, and the route runs again.
set drc_file [file join $report_dir eco1_drc.rpt]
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
set wiring_faults [mend_wiring $drc_file]
detailed_route -check_only -output_drc $drc_file
set violations [drc_count $drc_file]
puts "ECO: detailed route: $violations violations, $wiring_faults wiring faults"
write_checkpoint_files 5_route_eco

# Paths through the new logic, on extracted wires
set spef [layout_path 5_route_eco.spef]
extract_to_spef $spef
read_routed_timing $spef $::env(SDC_FUNC) 0
set through [lmap {gate kind pins target} $patch {get_pins [[dict get $chosen $gate] getName]/Y}]
set handle [open [file join $report_dir eco1_paths.rpt] w]
foreach {corner side} {slow max fast min} {
  sta::redirect_string_begin
  report_checks -through $through -path_delay $side -scenes $corner -group_path_count 5 -fields {slew capacitance fanout}
  puts $handle [sta::redirect_string_end]
}
close $handle
corner_slack 5_route_eco
