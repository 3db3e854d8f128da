# Power of a routed layout at TT from simulated activity, by group, unit, Vt, net, register and part of the clock tree
#   POWER_DB POWER_SPEF POWER_SDC POWER_RUNS='NAME=ACTIVITY.tsv ...' POWER_OUT=DIR
#   LIBS_TYPICAL LIBS_SLOW LAYOUT_THREADS [POWER_DB_EDIT=SCRIPT, for a bad case]

set ::timing_corners {typical slow}
source [file join [file dirname [info script]] .. flow views.tcl]

read_db $::env(POWER_DB)
if {[info exists ::env(POWER_DB_EDIT)] && $::env(POWER_DB_EDIT) ne ""} {
  source $::env(POWER_DB_EDIT)
}
read_routed_timing $::env(POWER_SPEF) $::env(POWER_SDC) 0

set block [ord::get_db_block]

# The macros' timing views carry no power; each macro draws the specification's
# figure (mW), which is added to its internal power.
set macro_mw $::env(POWER_MACRO_MW)
set typical [lindex [sta::corners] 0]
set slow [lindex [sta::corners] 1]
set out_dir $::env(POWER_OUT)
file mkdir $out_dir

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Activity table
#
# A line that does not parse, a net given twice or a duty outside 0 to 1
# stops the run, because a wrong figure would otherwise pass unseen.
proc read_activity {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set duration ""
  set table [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "net\ttoggles\thigh_ps"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] == 2 && [lindex $fields 0] eq "duration_ps" && [string is entier -strict [lindex $fields 1]]} {
      set duration [lindex $fields 1]
      continue
    }
    lassign $fields name toggles high
    if {[llength $fields] != 3 || $name eq "" || ![string is entier -strict $toggles] || $toggles < 0
        || ![string is entier -strict $high] || $high < 0} {
      error "$path:$number: activity line not understood: $line"
    }
    if {[dict exists $table $name]} {
      error "$path:$number: net $name given twice"
    }
    dict set table $name [list $toggles $high]
  }
  if {$duration eq "" || $duration <= 0} {
    error "$path: no duration_ps line"
  }
  dict for {name figures} $table {
    if {[lindex $figures 1] > $duration} {
      error "$path: net $name is at 1 for longer than the run"
    }
  }
  return [list $duration $table]
}

# Driven signal nets and their drivers
set driven {}
set undriven 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  if {[llength $drivers] == 0} {
    incr undriven
    continue
  }
  lappend driven [list [plain [$net getName]] $net $drivers]
}
puts "[llength $driven] driven signal nets, $undriven without a driver"

# Instances by class, unit and Vt
set masters [dict create]
proc master_kind {master} {
  global masters
  set name [$master getName]
  if {![dict exists $masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      set kind physical
    } elseif {$cell eq ""} {
      error "no timing view of $name"
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[get_property $cell is_clock_gate]} {
      set kind clock_gate
    } elseif {[get_property $cell is_sequential]} {
      set kind flop
    } else {
      set kind logic
    }
    dict set masters $name $kind
  }
  return [dict get $masters $name]
}

proc vt_of {master_name kind} {
  if {$kind eq "macro"} {
    return macro
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> suffix]} {
    return [dict get {L LVT SL SLVT R RVT} $suffix]
  }
  return other
}

proc name_unit {name} {
  set parts [split $name .]
  if {[llength $parts] == 1} {
    if {[string match spare_* $name]} {
      return spares
    }
    return "top level"
  }
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# Register group: the name below its unit without bit indices or the
# synthesis cell suffix
proc register_group {name unit} {
  set rest [string range $name [string length $unit] end]
  regsub {\$_[A-Za-z0-9_]*_$} $rest {} rest
  regsub -all {\[[0-9]+\]} $rest {} rest
  return "$unit$rest"
}

set cells {}
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [master_kind $master]
  if {$kind eq "physical"} {
    continue
  }
  set name [plain [$inst getName]]
  set group [dict get {macro macros clock_gate clock flop sequential logic combinational} $kind]
  if {$kind eq "logic"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        set group clock
        break
      }
    }
  }
  set unit [name_unit $name]
  set entry [dict create inst $inst name $name kind $kind group $group unit $unit \
    vt [vt_of [$master getName] $kind] sta [sta::db_to_sta_inst $inst]]
  if {$group eq "clock" && $kind ne "clock_gate" && $unit eq "top level"} {
    lappend clock_cells $name
  }
  dict set cells $name $entry
}
puts "[dict size $cells] cells, [llength $clock_cells] clock tree cells outside the units"

# Clock tree cells go to the one unit that they drive, else to the clock tree.
set tree_unit [dict create]
proc sink_units {name} {
  global cells tree_unit
  if {[dict exists $tree_unit $name]} {
    return [dict get $tree_unit $name]
  }
  dict set tree_unit $name {}
  set units {}
  set inst [dict get $cells $name inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_name [plain [[$load getInst] getName]]
      if {![dict exists $cells $load_name]} {
        continue
      }
      set load_cell [dict get $cells $load_name]
      if {[dict get $load_cell group] eq "clock" && [dict get $load_cell unit] eq "top level"} {
        set found [sink_units $load_name]
      } else {
        set found [list [dict get $load_cell unit]]
      }
      foreach unit $found {
        if {$unit ni $units} {
          lappend units $unit
        }
      }
    }
  }
  dict set tree_unit $name $units
  return $units
}
foreach name $clock_cells {
  set units [sink_units $name]
  dict set cells $name unit [expr {[llength $units] == 1 ? [lindex $units 0] : "clock tree"}]
}

# Flip-flops: clock pin, output pins and clock
set flops {}
dict for {name cell} $cells {
  if {[dict get $cell kind] ne "flop"} {
    continue
  }
  set clock_net ""
  set outputs {}
  foreach iterm [[dict get $cell inst] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isClocked]} {
      set clock_net [plain [$net getName]]
      set clocks [get_property [sta::db_to_sta_pin $iterm] clocks]
      set clock [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : ""}]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [plain [$net getName]]
    }
  }
  if {$clock_net eq ""} {
    error "flip-flop $name has no clock net"
  }
  lappend flops [list $name $clock_net $outputs $clock]
}

# Clock ports: the activity of each clock's source is its reference
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}

set design_name [$block getName]
set summary {}
set report {}

proc row {run section item quantity value} {
  global summary
  lappend summary [join [list $run $section $item $quantity $value] "\t"]
}
proc say {text} {
  global report
  lappend report $text
}
proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}
proc add_power {dict_name key figures} {
  upvar $dict_name totals
  if {![dict exists $totals $key]} {
    dict set totals $key {0 0 0 0}
  }
  set sums {}
  foreach old [dict get $totals $key] new $figures {
    lappend sums [expr {$old + $new}]
  }
  dict set totals $key $sums
}
proc power_table {title totals order {limit 0}} {
  say $title
  say [format "  %-40s %10s %10s %10s %10s" "" internal switching leakage total]
  set shown 0
  foreach key $order {
    lassign [dict get $totals $key] internal switching leakage total
    say [format "  %-40s %10s %10s %10s %10s" $key [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
    if {$limit > 0 && [incr shown] >= $limit} {
      break
    }
  }
  say ""
}
proc by_total {totals} {
  set pairs {}
  dict for {key figures} $totals {
    lappend pairs [list $key [lindex $figures 3]]
  }
  set order {}
  foreach pair [lsort -real -decreasing -index 1 $pairs] {
    lappend order [lindex $pair 0]
  }
  return $order
}

proc add_figures {dict_name key figures} {
  upvar $dict_name totals
  if {![dict exists $totals $key]} {
    dict set totals $key [lrepeat [llength $figures] 0]
  }
  set sums {}
  foreach old [dict get $totals $key] new $figures {
    lappend sums [expr {$old + $new}]
  }
  dict set totals $key $sums
}

# Activity as SAIF, one entry for every driver pin. With clock_only, the nets
# outside the clock tree keep their duty and lose their toggles.
proc write_activity_saif {path duration activity {clock_only 0}} {
  global driven design_name tree_nets
  set handle [open $path w]
  puts $handle "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ps)"
  puts $handle "(DURATION $duration)\n(INSTANCE $design_name"
  set driver_pins 0
  foreach item $driven {
    lassign $item name net drivers
    lassign [dict get $activity $name] toggles high
    if {$clock_only && ![dict exists $tree_nets $name]} {
      set toggles 0
    }
    set figures "(T0 [expr {$duration - $high}]) (T1 $high) (TX 0) (TC $toggles)"
    foreach driver $drivers {
      if {[string match *dbBTerm* $driver]} {
        puts $handle " (NET ([string map {\[ \\[ \] \\]} [$driver getName]] $figures))"
      } else {
        puts $handle " (INSTANCE [[$driver getInst] getName] (NET ([[$driver getMTerm] getName] $figures)))"
      }
      incr driver_pins
    }
  }
  puts $handle ")\n)"
  close $handle
  return $driver_pins
}

proc check_annotation {what driver_pins} {
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [string trim [sta::redirect_string_end]]
  if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated] || $annotated != $driver_pins} {
    error "$what: $driver_pins driver pins written, the timer took:\n$annotation"
  }
}

proc sink_bin {count} {
  if {$count == 0} {
    return none
  }
  foreach limit {4 16 48} bin {1-4 5-16 17-48} {
    if {$count <= $limit} {
      return $bin
    }
  }
  return ">48"
}
proc open_bin {share} {
  foreach limit {0.1 0.5 0.9} bin {"under 10%" "10 to 50%" "50 to 90%"} {
    if {$share < $limit} {
      return $bin
    }
  }
  return "90% or more"
}

# Gates of one origin by sinks and by open share. The open share is the
# toggles on a gate's output against those on its clock input.
proc gate_tables {run origin title} {
  global gates gate_figures
  set by_sinks [dict create]
  set by_open [dict create]
  set by_master [dict create]
  set clock_pins [dict create]
  set drives [dict create direct 0 buffers 0 both 0]
  set distances [dict create]
  dict for {name gate} $gates {
    if {[dict get $gate origin] ne $origin} {
      continue
    }
    lassign [dict get $gate_figures $name] clock_toggles gated_toggles gate_cell buffer_cells nets pins
    set sinks [llength [dict get $gate sinks]]
    set drive [dict get $gate drive]
    dict incr drives $drive
    set distance [dict get $gate distance]
    set measured [expr {$distance ne ""}]
    if {$measured} {
      add_figures distances $drive [list $distance 1]
      add_figures distances all [list $distance 1]
    }
    set figures [list 1 [expr {$drive ne "direct"}] $sinks $clock_toggles $gated_toggles \
      [expr {$sinks * $clock_toggles}] [expr {$sinks * $gated_toggles}] $gate_cell \
      [llength [dict get $gate buffers]] $buffer_cells $nets $pins [expr {$measured ? $distance : 0}] $measured]
    add_figures by_sinks [sink_bin $sinks] $figures
    add_figures by_sinks all $figures
    add_figures by_open [open_bin [expr {$clock_toggles > 0 ? double($gated_toggles) / $clock_toggles : 0}]] $figures
    add_figures by_master [dict get $gate master] $figures
    dict set clock_pins [dict get $gate master] [dict get $gate clock_pin]
  }
  if {![dict exists $by_sinks all]} {
    say "$title clock gates: none"
    say ""
    return
  }

  say "$title clock gates by sinks (mW)"
  say [format "  %-12s %6s %8s %7s %7s %9s %8s %10s %9s %9s %9s" "sinks each" gates buffered sinks "open %" gates \
    buffers "buffer mW" nets "flop pins" "dist um"]
  foreach bin {none 1-4 5-16 17-48 >48 all} {
    if {![dict exists $by_sinks $bin]} {
      continue
    }
    lassign [dict get $by_sinks $bin] count buffered sinks clock_toggles gated_toggles - - gate_cell buffers \
      buffer_cells nets pins distance measured
    say [format "  %-12s %6d %8d %7d %7.1f %9s %8d %10s %9s %9s %9s" $bin $count $buffered $sinks \
      [expr {$clock_toggles > 0 ? 100.0 * $gated_toggles / $clock_toggles : 0}] [mw $gate_cell] $buffers \
      [mw $buffer_cells] [mw $nets] [mw $pins] [expr {$measured > 0 ? [format %.1f [expr {$distance / $measured}]] : "-"}]]
    if {$bin ne "all"} {
      row $run clock_gates_$origin sinks_$bin gates $count
      row $run clock_gates_$origin sinks_$bin buffered $buffered
    }
  }
  say [format "  %-12s %6s %7s %9s %10s %9s %9s" "open share" gates sinks gates "buffer mW" nets "flop pins"]
  foreach bin {"under 10%" "10 to 50%" "50 to 90%" "90% or more"} {
    if {![dict exists $by_open $bin]} {
      continue
    }
    lassign [dict get $by_open $bin] count - sinks - - - - gate_cell - buffer_cells nets pins
    say [format "  %-12s %6d %7d %9s %10s %9s %9s" $bin $count $sinks [mw $gate_cell] [mw $buffer_cells] \
      [mw $nets] [mw $pins]]
    row $run clock_gates_$origin "open $bin" gates $count
  }

  say [format "  %-24s %6s %7s %7s %9s %9s %9s" cell gates sinks "open %" gates uW/gate "CLK fF"]
  foreach master [lsort [dict keys $by_master]] {
    lassign [dict get $by_master $master] count - sinks clock_toggles gated_toggles - - gate_cell
    say [format "  %-24s %6d %7d %7.1f %9s %9.3f %9.2f" $master $count $sinks \
      [expr {$clock_toggles > 0 ? 100.0 * $gated_toggles / $clock_toggles : 0}] [mw $gate_cell] \
      [expr {1e6 * $gate_cell / $count}] [dict get $clock_pins $master]]
    row $run clock_gates_$origin "cell $master" gates $count
    row $run clock_gates_$origin "cell $master" gate_mw [mw $gate_cell]
  }

  lassign [dict get $by_sinks all] count - - clock_toggles gated_toggles weighted_clock weighted_gated
  set open [expr {$clock_toggles > 0 ? 100.0 * $gated_toggles / $clock_toggles : 0}]
  set weighted [expr {$weighted_clock > 0 ? 100.0 * $weighted_gated / $weighted_clock : 0}]
  set mean {}
  foreach drive {all direct buffers} {
    lappend mean [expr {[dict exists $distances $drive]
      ? [format %.1f [expr {[lindex [dict get $distances $drive] 0] / [lindex [dict get $distances $drive] 1]}]] : "-"}]
  }
  say "[dict get $drives direct] gates drive their sinks directly, [dict get $drives buffers] through buffers and\
    [dict get $drives both] both ways. On average a gate stands [lindex $mean 0] um (Manhattan) from the centroid of\
    its sinks, [lindex $mean 1] um where it drives them directly and [lindex $mean 2] um where buffers do. The gates\
    pass [format %.1f $open]% of their clock's toggles, [format %.1f $weighted]% weighted by sinks."
  say ""
  foreach drive {direct buffers both} {
    row $run clock_gates_$origin all $drive [dict get $drives $drive]
  }
  row $run clock_gates_$origin all gates $count
  row $run clock_gates_$origin all open_pct [format %.2f $open]
  row $run clock_gates_$origin all sink_weighted_open_pct [format %.2f $weighted]
  row $run clock_gates_$origin all distance_um [lindex $mean 0]
}

# Clock tree by part
#
# The tree is walked down from each clock port. A buffer or inverter, and the
# net that it drives, belong to the clock gate above them, if any. Any other
# load on a clock net, a clock cell that the walk does not reach and a
# flip-flop clocked from outside the tree cannot be classed: they are listed
# and the report stops, because the parts would no longer add up to the group.
set buffer_masters [dict create]
proc buffer_or_inverter {master_name} {
  global buffer_masters
  if {![dict exists $buffer_masters $master_name]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    dict set buffer_masters $master_name [expr {$cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $buffer_masters $master_name]
}

proc gate_origin {name} {
  if {[string match *clockgate* $name]} {
    return synthesis
  }
  if {[string match *u_*gate.u_icg $name]} {
    return rtl
  }
  return ""
}

set unclassed {}
proc clock_output {name} {
  global cells unclassed
  set outputs {}
  foreach iterm [[dict get $cells $name inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[llength $outputs] > 1} {
    lappend unclassed "clock cell $name drives [llength $outputs] nets"
  }
  return [lindex $outputs 0]
}

set tree_nets [dict create]
set tree_cells [dict create]
set queue {}
dict for {clock port} $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend unclassed "clock port $port has no net"
  } else {
    lappend queue [list [$bterm getNet] "" ""]
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  lassign [lindex $queue $next] net above driver
  set net_name [plain [$net getName]]
  if {[dict exists $tree_nets $net_name]} {
    continue
  }
  set loads [dict create flops {} macros {} gates {} buffers {}]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_name [plain [[$load getInst] getName]]
    set pin "$load_name/[[$load getMTerm] getName]"
    set kind [expr {[dict exists $cells $load_name] ? [dict get $cells $load_name kind] : "physical"}]
    if {$kind in {flop macro clock_gate} && ![$load isClocked]} {
      lappend unclassed "clock net $net_name reaches $pin, which is not a clock pin"
      continue
    }
    if {$kind eq "logic" && ![buffer_or_inverter [[[$load getInst] getMaster] getName]]} {
      lappend unclassed "clock net $net_name reaches $pin, which is neither a buffer nor an inverter"
      continue
    }
    if {$kind eq "physical"} {
      lappend unclassed "clock net $net_name reaches $pin, a cell without a timing view"
      continue
    }
    dict lappend loads [dict get {flop flops macro macros clock_gate gates logic buffers} $kind] $load_name
    if {$kind in {flop macro}} {
      continue
    }
    set below [expr {$kind eq "clock_gate" ? $load_name : $above}]
    set output [clock_output $load_name]
    set output_name [expr {$output eq "" ? "" : [plain [$output getName]]}]
    dict set tree_cells $load_name [dict create above $above input $net_name output $output_name]
    if {$output ne ""} {
      lappend queue [list $output $below $load_name]
    }
  }
  dict set tree_nets $net_name [dict merge $loads [dict create net $net above $above driver $driver]]
}

dict for {name cell} $cells {
  if {[dict get $cell group] eq "clock" && ![dict exists $tree_cells $name]} {
    lappend unclassed "clock cell $name is not reached from a clock port"
  }
}
dict for {name tree_cell} $tree_cells {
  if {[dict get $cells $name group] ne "clock"} {
    lappend unclassed "cell $name on the clock tree is not in the clock group"
  }
  if {[dict get $cells $name kind] eq "clock_gate" && [gate_origin $name] eq ""} {
    lappend unclassed "clock gate $name is neither synthesis' (*clockgate*) nor the RTL's (u_*gate.u_icg)"
  }
}
foreach flop $flops {
  if {![dict exists $tree_nets [lindex $flop 1]]} {
    lappend unclassed "flip-flop [lindex $flop 0] is clocked from [lindex $flop 1], outside the clock tree"
  }
}
if {[llength $unclassed] > 0} {
  puts "Clock power by part of the tree: [llength $unclassed] cells or nets cannot be classed:"
  foreach text [lrange $unclassed 0 49] {
    puts "  $text"
  }
  if {[llength $unclassed] > 50} {
    puts "  ..."
  }
  error "[llength $unclassed] clock cells or nets cannot be classed"
}

# Which sinks a net above the gates reaches: flip-flops, macros, gates
set net_reach [dict create]
proc tree_reach {net_name} {
  global tree_nets tree_cells net_reach
  if {[dict exists $net_reach $net_name]} {
    return [dict get $net_reach $net_name]
  }
  dict set net_reach $net_name {}
  set found {}
  foreach kind {flops macros gates} {
    if {[llength [dict get $tree_nets $net_name $kind]] > 0} {
      lappend found $kind
    }
  }
  foreach buffer [dict get $tree_nets $net_name buffers] {
    set output [dict get $tree_cells $buffer output]
    if {$output ne ""} {
      foreach kind [tree_reach $output] {
        if {$kind ni $found} {
          lappend found $kind
        }
      }
    }
  }
  dict set net_reach $net_name $found
  return $found
}

# Region of a net or cell: free-running above the gates, else the origin of
# the gate above
proc region_of {above} {
  return [expr {$above eq "" ? "free" : [gate_origin $above]}]
}

set clock_parts {port above macro gate_synthesis gate_rtl below_synthesis below_rtl
  leaf_free leaf_synthesis leaf_rtl}
set part_titles {
  port "clock port buffers" above "tree above the gates" macro "macro clock buffers"
  gate_synthesis "synthesis clock gates" gate_rtl "RTL clock gates"
  below_synthesis "buffers below synthesis gates" below_rtl "buffers below RTL gates"
  leaf_free "leaf nets, free-running" leaf_synthesis "leaf nets below synthesis gates"
  leaf_rtl "leaf nets below RTL gates"
}
set cell_part [dict create]
set part_count [dict create]
dict for {name tree_cell} $tree_cells {
  set above [dict get $tree_cell above]
  if {[dict get $cells $name kind] eq "clock_gate"} {
    set part gate_[gate_origin $name]
  } elseif {$above ne ""} {
    set part below_[region_of $above]
  } elseif {[dict get $tree_nets [dict get $tree_cell input] driver] eq ""} {
    set part port
  } elseif {[dict get $tree_cell output] ne "" && [tree_reach [dict get $tree_cell output]] eq "macros"} {
    set part macro
  } else {
    set part above
  }
  dict set cell_part $name $part
  dict incr part_count $part
}

# Load on the tree by region: input pins of each kind and wire, at TT (fF)
set pin_capacitances [dict create]
proc input_capacitance {iterm} {
  global pin_capacitances
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $pin_capacitances $key]} {
    set pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$pin eq ""} {
      error "no timing view of pin $key"
    }
    dict set pin_capacitances $key [get_property $pin capacitance]
  }
  return [dict get $pin_capacitances $key]
}
set tree_load [dict create]
set net_loads [dict create]
dict for {net_name tree_net} $tree_nets {
  set region [region_of [dict get $tree_net above]]
  set loads [dict create]
  foreach load [[dict get $tree_net net] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_name [plain [[$load getInst] getName]]
    set kind [dict get $cells $load_name kind]
    set load_kind [expr {$kind eq "clock_gate" ? "gates_[gate_origin $load_name]" : $kind}]
    set capacitance [input_capacitance $load]
    add_figures tree_load "$region $load_kind" [list 1 $capacitance]
    add_figures loads $load_kind [list $capacitance]
  }
  set wire [expr {1e15 * [sta::Net_wire_capacitance [sta::db_net_to_sta [dict get $tree_net net]] $typical max]}]
  add_figures tree_load "$region wire" [list 0 $wire]
  add_figures loads wire [list $wire]
  dict set net_loads $net_name $loads
}

# Leaf nets: those that reach a flip-flop's clock pin. Their switching is
# split into wire and pins by capacitance.
set leaf_nets [dict create]
dict for {net_name tree_net} $tree_nets {
  set sinks [llength [dict get $tree_net flops]]
  if {$sinks == 0} {
    continue
  }
  set load 0.0
  dict for {kind figures} [dict get $net_loads $net_name] {
    set load [expr {$load + [lindex $figures 0]}]
  }
  set wire [lindex [dict get $net_loads $net_name wire] 0]
  set part leaf_[region_of [dict get $tree_net above]]
  dict set leaf_nets $net_name [dict create part $part sinks $sinks wire_share [expr {$load > 0 ? $wire / $load : 0.0}]]
  dict incr part_count $part
}

# Each gate's subtree down to the next gate: its buffers, nets and sinks
# (clock pins of flip-flops, macros and gates), whether the gate drives them
# directly or through buffers, and how far the gate stands from their centroid
set dbu [$block getDbUnitsPerMicron]
proc centre {name} {
  set box [[dict get $::cells $name inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set gates [dict create]
dict for {name tree_cell} $tree_cells {
  if {[dict get $cells $name kind] ne "clock_gate"} {
    continue
  }
  set inst [dict get $cells $name inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set clock_pin [input_capacitance $iterm]
    }
  }
  dict set gates $name [dict create origin [gate_origin $name] master [[$inst getMaster] getName] clock_pin $clock_pin \
    input [dict get $tree_cell input] output [dict get $tree_cell output] buffers {} sinks {} flop_sinks {}]
}
proc gate_append {gate key items} {
  global gates
  dict set gates $gate $key [concat [dict get $gates $gate $key] $items]
}
dict for {name tree_cell} $tree_cells {
  set above [dict get $tree_cell above]
  if {$above ne "" && [dict get $cells $name kind] ne "clock_gate"} {
    gate_append $above buffers [list $name]
  }
}
dict for {net_name tree_net} $tree_nets {
  set above [dict get $tree_net above]
  if {$above ne ""} {
    gate_append $above flop_sinks [dict get $tree_net flops]
    gate_append $above sinks [concat [dict get $tree_net flops] [dict get $tree_net macros] [dict get $tree_net gates]]
  }
}
dict for {name gate} $gates {
  set output [dict get $gate output]
  set via_buffers [expr {$output ne "" && [llength [dict get $tree_nets $output buffers]] > 0}]
  set direct [expr {$output ne "" && [llength [dict get $tree_nets $output flops]] + [llength [dict get $tree_nets $output macros]]
    + [llength [dict get $tree_nets $output gates]] > 0}]
  dict set gates $name drive [expr {$via_buffers ? ($direct ? "both" : "buffers") : "direct"}]
  set sinks [dict get $gate sinks]
  set distance ""
  if {[llength $sinks] > 0} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign [centre $sink] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [centre $name] x y
    set distance [expr {abs($sum_x / [llength $sinks] - $x) + abs($sum_y / [llength $sinks] - $y)}]
  }
  dict set gates $name distance $distance
}
puts "clock tree: [dict size $tree_nets] nets, [dict size $tree_cells] cells, [dict size $gates] gates,\
  [dict size $leaf_nets] leaf nets"

foreach run_spec [split $::env(POWER_RUNS)] {
  lassign [split $run_spec =] run path
  set start [clock seconds]
  lassign [read_activity $path] duration activity

  # Every driven net must be annotated.
  set missing {}
  foreach item $driven {
    if {![dict exists $activity [lindex $item 0]]} {
      lappend missing [lindex $item 0]
    }
  }
  if {[llength $missing] > 0} {
    puts "Activity: [llength $missing] driven nets have no line in $path:"
    foreach name [lrange $missing 0 49] {
      puts "  $name"
    }
    if {[llength $missing] > 50} {
      puts "  ..."
    }
    error "$run: [llength $missing] driven nets not annotated"
  }

  # The timer takes activity per pin from SAIF, so the table is written out
  # as SAIF with one entry for every driver pin.
  set saif_path [file join $out_dir $run.driver_pins.saif]
  set driver_pins [write_activity_saif $saif_path $duration $activity]
  read_saif -scope $design_name $saif_path
  puts "$run: activity read, [expr {[clock seconds] - $start}] s"
  check_annotation $run $driver_pins

  # Cycles of each clock, from its port's toggles
  set cycles [dict create]
  dict for {clock port} $clock_ports {
    dict set cycles $clock [expr {[lindex [dict get $activity [plain $port]] 0] / 2}]
  }
  set core_cycles [dict get $cycles core_clk]
  set core_period_ns [expr {$duration * 1e-3 / $core_cycles}]

  # Power of every cell at TT, leakage also at SS
  set groups [dict create]
  set units [dict create]
  set vt_typical [dict create]
  set vt_slow [dict create]
  set registers [dict create]
  set register_bits [dict create]
  set cell_power [dict create]
  set macro_added 0.0
  dict for {name cell} $cells {
    set figures [sta::instance_power [dict get $cell sta] $typical]
    if {[dict get $cell kind] eq "macro"} {
      set master [get_property [dict get $cell sta] ref_name]
      if {![dict exists $::macro_mw $master]} {
        error "$name: no power figure for macro $master"
      }
      set added [expr {1e-3 * [dict get $::macro_mw $master]}]
      lset figures 0 [expr {[lindex $figures 0] + $added}]
      lset figures 3 [expr {[lindex $figures 3] + $added}]
      set macro_added [expr {$macro_added + $added}]
    }
    dict set cell_power $name $figures
    add_power groups [dict get $cell group] $figures
    add_power units [dict get $cell unit] $figures
    set vt [dict get $cell vt]
    dict set vt_typical $vt [expr {([dict exists $vt_typical $vt] ? [dict get $vt_typical $vt] : 0.0) + [lindex $figures 2]}]
    if {[dict get $cell kind] eq "flop"} {
      set register [register_group $name [name_unit $name]]
      add_power registers $register $figures
      dict incr register_bits $register
    }
  }
  set design [lrange [sta::design_power $typical] 0 3]
  lset design 0 [expr {[lindex $design 0] + $macro_added}]
  lset design 3 [expr {[lindex $design 3] + $macro_added}]

  # One corner at a time: the timer recomputes every cell when the corner changes.
  dict for {name cell} $cells {
    set vt [dict get $cell vt]
    set leakage [lindex [sta::instance_power [dict get $cell sta] $slow] 2]
    dict set vt_slow $vt [expr {([dict exists $vt_slow $vt] ? [dict get $vt_slow $vt] : 0.0) + $leakage}]
  }
  puts "$run: power of every cell at TT and SS, [expr {[clock seconds] - $start}] s"

  # The groups must add up to the timer's own total.
  set sum 0.0
  dict for {group figures} $groups {
    set sum [expr {$sum + [lindex $figures 3]}]
  }
  if {abs($sum - [lindex $design 3]) > 1e-3 * [lindex $design 3]} {
    error "$run: the cells add up to [mw $sum] mW, the design to [mw [lindex $design 3]] mW"
  }

  # Switching power of each net, from its driver; a cell with several
  # outputs shares its own by capacitance times toggles
  set driver_nets [dict create]
  foreach item $driven {
    lassign $item name net drivers
    foreach driver $drivers {
      if {![string match *dbBTerm* $driver]} {
        dict lappend driver_nets [plain [[$driver getInst] getName]] [list $name $net]
      }
    }
  }
  set net_switching [dict create]
  dict for {inst nets} $driver_nets {
    if {![dict exists $cell_power $inst]} {
      continue
    }
    set switching [lindex [dict get $cell_power $inst] 1]
    if {[llength $nets] == 1} {
      dict set net_switching [lindex $nets 0 0] $switching
      continue
    }
    set weights {}
    set total 0.0
    foreach pair $nets {
      lassign $pair name net
      set weight [expr {[get_property [sta::db_net_to_sta $net] capacitance] * [lindex [dict get $activity $name] 0]}]
      lappend weights $weight
      set total [expr {$total + $weight}]
    }
    foreach pair $nets weight $weights {
      dict set net_switching [lindex $pair 0] [expr {$total > 0 ? $switching * $weight / $total : 0.0}]
    }
  }
  set net_order {}
  dict for {name switching} $net_switching {
    lappend net_order [list $name $switching]
  }
  set net_order [lsort -real -decreasing -index 1 $net_order]

  # Flip-flops that rarely load a new value on a free-running clock, and
  # flip-flops behind a clock gate. A clock pin counts as free-running when
  # its toggles come within two cycles of the clock port's.
  set idle_count 0
  set idle_power 0.0
  set idle_units [dict create]
  set idle_registers [dict create]
  set gated 0
  set unclocked 0
  foreach flop $flops {
    lassign $flop name clock_net outputs clock
    if {$clock eq ""} {
      incr unclocked
      continue
    }
    set clock_cycles [dict get $cycles $clock]
    set clock_toggles [lindex [dict get $activity $clock_net] 0]
    if {$clock_toggles < 2 * $clock_cycles - 4} {
      incr gated
      continue
    }
    set loads 0
    foreach output $outputs {
      set loads [expr {max($loads, [lindex [dict get $activity $output] 0])}]
    }
    if {10 * $loads < $clock_cycles} {
      incr idle_count
      set idle_power [expr {$idle_power + [lindex [dict get $cell_power $name] 3]}]
      dict incr idle_units [name_unit $name]
      dict incr idle_registers [register_group $name [name_unit $name]]
    }
  }
  set sequential_total [lindex [dict get $groups sequential] 3]
  set idle_share [expr {100.0 * $idle_power / $sequential_total}]

  # Summary table
  set core_clock_ns [format %.6f $core_period_ns]
  row $run run duration ns [format %.3f [expr {$duration * 1e-3}]]
  row $run run core_clk_cycles count $core_cycles
  row $run run core_clk_period ns $core_clock_ns
  row $run run driven_nets count [llength $driven]
  foreach quantity {internal switching leakage total} value $design {
    row $run total design ${quantity}_mw [mw $value]
  }
  foreach group {clock sequential combinational macros} {
    foreach quantity {internal switching leakage total} value [dict get $groups $group] {
      row $run group $group ${quantity}_mw [mw $value]
    }
  }
  set unit_order [by_total $units]
  foreach unit $unit_order {
    foreach quantity {internal switching leakage total} value [dict get $units $unit] {
      row $run unit $unit ${quantity}_mw [mw $value]
    }
  }
  set vt_order {}
  foreach vt {LVT SLVT RVT macro other} {
    if {[dict exists $vt_typical $vt]} {
      lappend vt_order $vt
      row $run leakage_vt $vt tt_mw [mw [dict get $vt_typical $vt]]
      row $run leakage_vt $vt ss_mw [mw [dict get $vt_slow $vt]]
    }
  }
  foreach pair [lrange $net_order 0 19] {
    row $run net [lindex $pair 0] switching_mw [mw [lindex $pair 1]]
  }
  set register_order [by_total $registers]
  foreach register [lrange $register_order 0 19] {
    row $run register $register bits [dict get $register_bits $register]
    row $run register $register total_mw [mw [lindex [dict get $registers $register] 3]]
  }
  row $run idle_flops all count $idle_count
  row $run idle_flops all sequential_share_pct [format %.2f $idle_share]
  set idle_unit_order [lsort -integer -decreasing -stride 2 -index 1 $idle_units]
  foreach {unit bits} $idle_unit_order {
    row $run idle_flops_unit $unit bits $bits
  }
  set idle_register_order [lsort -integer -decreasing -stride 2 -index 1 $idle_registers]
  foreach {register bits} $idle_register_order {
    row $run idle_flops_register $register bits $bits
  }
  row $run gated_flops all count $gated

  # Readable report
  say "Run $run: activity from $path"
  if {[info exists ::env(POWER_NOTE_$run)]} {
    say $::env(POWER_NOTE_$run)
  }
  say [format "%.3f ns simulated, %d core_clk cycles of %s ns" [expr {$duration * 1e-3}] $core_cycles $core_clock_ns]
  say "[llength $driven] driven signal nets, every one annotated on its driver pin ($driver_pins pins)."
  say "The other pins take the activity of their net's driver."
  say ""
  say [format "Total at TT (mW): internal %s, switching %s, leakage %s, total %s" {*}[lmap value $design {mw $value}]]
  say ""
  power_table "By group (mW), the macros at the specification's figure with their pins' power" $groups \
    {clock sequential combinational macros}
  power_table "By unit (mW)" $units $unit_order
  say "Leakage by Vt (mW)"
  say [format "  %-10s %10s %10s" "" TT SS]
  foreach vt $vt_order {
    say [format "  %-10s %10s %10s" $vt [mw [dict get $vt_typical $vt]] [mw [dict get $vt_slow $vt]]]
  }
  say ""
  say "Nets with the most switching power"
  say [format "  %-60s %10s %12s" net mW toggles/cycle]
  foreach pair [lrange $net_order 0 19] {
    set toggles [lindex [dict get $activity [lindex $pair 0]] 0]
    say [format "  %-60s %10s %12.3f" [lindex $pair 0] [mw [lindex $pair 1]] [expr {double($toggles) / $core_cycles}]]
  }
  say ""
  say "Register groups with the most power"
  say [format "  %-60s %6s %10s" register bits mW]
  foreach register [lrange $register_order 0 19] {
    say [format "  %-60s %6d %10s" $register [dict get $register_bits $register] \
      [mw [lindex [dict get $registers $register] 3]]]
  }
  say ""
  say "Flip-flops on a free-running clock that load a new value in fewer than one cycle in ten: $idle_count,\
    [format %.1f $idle_share]% of sequential power"
  say "  By unit (bits)"
  foreach {unit bits} $idle_unit_order {
    say [format "    %-58s %6d" $unit $bits]
  }
  say "  By register group (bits)"
  foreach {register bits} $idle_register_order {
    say [format "    %-58s %6d" $register $bits]
  }
  say "Flip-flops behind a clock gate: $gated"
  if {$unclocked > 0} {
    say "Flip-flops on no clock: $unclocked"
  }
  say ""
  # Clock power by part of the tree
  #
  # A cell's internal power and leakage stay with its part. The switching of
  # a leaf net goes to the leaf nets, also where a gate drives the flip-flops
  # itself, and that of any other clock net to its driver's part.
  set parts [dict create]
  foreach part $clock_parts {
    dict set parts $part {0 0 0 0}
  }
  set gate_leaf [dict create synthesis 0.0 rtl 0.0]
  dict for {name part} $cell_part {
    lassign [dict get $cell_power $name] internal switching leakage
    add_power parts $part [list $internal 0 $leakage [expr {$internal + $leakage}]]
    set output [dict get $tree_cells $name output]
    if {[dict exists $leaf_nets $output]} {
      add_power parts [dict get $leaf_nets $output part] [list 0 $switching 0 $switching]
      if {[string match gate_* $part]} {
        dict set gate_leaf [gate_origin $name] [expr {[dict get $gate_leaf [gate_origin $name]] + $switching}]
      }
    } else {
      add_power parts $part [list 0 $switching 0 $switching]
    }
  }

  # Leaf nets by region
  set leaf_stats [dict create]
  foreach part {leaf_free leaf_synthesis leaf_rtl} {
    dict set leaf_stats $part {0 0 0.0 0.0}
  }
  dict for {net_name leaf} $leaf_nets {
    set driver [dict get $tree_nets $net_name driver]
    set switching [expr {$driver eq "" ? 0.0 : [lindex [dict get $cell_power $driver] 1]}]
    lassign [dict get $leaf_stats [dict get $leaf part]] nets sinks total wire
    dict set leaf_stats [dict get $leaf part] [list [incr nets] [incr sinks [dict get $leaf sinks]] \
      [expr {$total + $switching}] [expr {$wire + $switching * [dict get $leaf wire_share]}]]
  }

  # Switching of every tree net shared among its loads and wire by capacitance
  set tree_switching [dict create]
  dict for {net_name loads} $net_loads {
    set driver [dict get $tree_nets $net_name driver]
    if {$driver eq ""} {
      continue
    }
    set switching [lindex [dict get $cell_power $driver] 1]
    set capacitance 0.0
    dict for {kind figures} $loads {
      set capacitance [expr {$capacitance + [lindex $figures 0]}]
    }
    set region [region_of [dict get $tree_nets $net_name above]]
    dict for {kind figures} $loads {
      add_figures tree_switching "$region $kind" \
        [list [expr {$capacitance > 0 ? $switching * [lindex $figures 0] / $capacitance : 0.0}]]
    }
  }

  # Clock pins of the flip-flops, from the timer with every net outside the
  # clock tree held still: the data pins and outputs then draw nothing, and
  # every state keeps its duty. The run's own activity is read back after.
  set still_path [file join $out_dir $run.clock_only.saif]
  set still_pins [write_activity_saif $still_path $duration $activity 1]
  read_saif -scope $design_name $still_path
  check_annotation "$run, clock tree alone" $still_pins
  set pin_power [dict create]
  set pin_regions [dict create free {0 0.0} synthesis {0 0.0} rtl {0 0.0}]
  foreach flop $flops {
    lassign $flop name clock_net
    set internal [lindex [sta::instance_power [dict get $cells $name sta] $typical] 0]
    dict set pin_power $name $internal
    set region [region_of [dict get $tree_nets $clock_net above]]
    lassign [dict get $pin_regions $region] count sum
    dict set pin_regions $region [list [incr count] [expr {$sum + $internal}]]
  }
  read_saif -scope $design_name $saif_path
  check_annotation $run $driver_pins
  set pins_total 0.0
  dict for {region figures} $pin_regions {
    set pins_total [expr {$pins_total + [lindex $figures 1]}]
  }

  # Each gate: open share, own cells, the nets and buffers below it, the
  # clock pins of the flip-flops behind it
  set gate_figures [dict create]
  dict for {name gate} $gates {
    set clock_toggles [lindex [dict get $activity [dict get $gate input]] 0]
    set output [dict get $gate output]
    set gated_toggles [expr {$output eq "" ? 0 : [lindex [dict get $activity $output] 0]}]
    lassign [dict get $cell_power $name] internal subtree_switching leakage
    set gate_cell [expr {$internal + $leakage}]
    set buffer_cells 0.0
    foreach buffer [dict get $gate buffers] {
      lassign [dict get $cell_power $buffer] internal switching leakage
      set buffer_cells [expr {$buffer_cells + $internal + $leakage}]
      set subtree_switching [expr {$subtree_switching + $switching}]
    }
    set pins 0.0
    foreach flop [dict get $gate flop_sinks] {
      set pins [expr {$pins + [dict get $pin_power $flop]}]
    }
    dict set gate_figures $name [list $clock_toggles $gated_toggles $gate_cell $buffer_cells $subtree_switching $pins]
  }

  foreach part $clock_parts {
    set unit [expr {[string match leaf_* $part] ? "nets" : "cells"}]
    row $run clock_part $part $unit [expr {[dict exists $part_count $part] ? [dict get $part_count $part] : 0}]
    foreach quantity {internal switching leakage total} value [dict get $parts $part] {
      row $run clock_part $part ${quantity}_mw [mw $value]
    }
  }
  foreach region {free synthesis rtl} {
    lassign [dict get $pin_regions $region] count sum
    row $run clock_flop_pins $region flops $count
    row $run clock_flop_pins $region internal_mw [mw $sum]
  }

  say "Clock power by part of the tree (mW)"
  say [format "  %-40s %6s %10s %10s %10s %10s" "" count internal switching leakage total]
  foreach part $clock_parts {
    lassign [dict get $parts $part] internal switching leakage total
    say [format "  %-40s %6d %10s %10s %10s %10s" [dict get $part_titles $part] \
      [expr {[dict exists $part_count $part] ? [dict get $part_count $part] : 0}] \
      [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
  }
  lassign [dict get $groups clock] internal switching leakage clock_total
  say [format "  %-40s %6s %10s %10s %10s %10s" "clock group" "" [mw $internal] [mw $switching] [mw $leakage] \
    [mw $clock_total]]
  say "The count is of cells, or of nets for the leaf nets. A leaf net that a gate drives itself counts there too,\
    which takes [mw [dict get $gate_leaf synthesis]] mW of switching from the synthesis gates' row and\
    [mw [dict get $gate_leaf rtl]] mW from the RTL gates' row. The timer takes the free-running nets at their\
    clock's own rate and the gated ones at their simulated toggles, so the free-running rows do not change with the run."
  say ""
  say "Leaf nets"
  say [format "  %-40s %6s %10s %10s %10s %10s" "" nets "clock pins" "pins/net" mW "wire %"]
  foreach part {leaf_free leaf_synthesis leaf_rtl} {
    lassign [dict get $leaf_stats $part] nets sinks total wire
    say [format "  %-40s %6d %10d %10.1f %10s %10.1f" [dict get $part_titles $part] $nets $sinks \
      [expr {$nets > 0 ? double($sinks) / $nets : 0}] [mw $total] [expr {$total > 0 ? 100.0 * $wire / $total : 0}]]
  }
  say ""
  say "Flip-flop clock pins: internal power with every net outside the clock tree held still (sequential group)"
  say [format "  %-40s %6s %10s %10s" "" flops mW uW/flop]
  foreach region {free synthesis rtl} title {free-running "below synthesis gates" "below RTL gates"} {
    lassign [dict get $pin_regions $region] count sum
    say [format "  %-40s %6d %10s %10.3f" $title $count [mw $sum] [expr {$count > 0 ? 1e6 * $sum / $count : 0}]]
  }
  say "The clock group and the flip-flop clock pins draw [mw [expr {$clock_total + $pins_total}]] mW together."
  say ""
  say "Load on the clock tree at TT, with the switching of each net shared by capacitance"
  say [format "  %-16s %26s %26s %26s" "" free-running "below synthesis gates" "below RTL gates"]
  say [format "  %-16s %7s %9s %9s %7s %9s %9s %7s %9s %9s" "" pins pF mW pins pF mW pins pF mW]
  foreach kind {flop gates_synthesis gates_rtl macro logic wire} \
      title {flip-flops "synthesis gates" "RTL gates" macros buffers wire} {
    set line [format "  %-16s" $title]
    foreach region {free synthesis rtl} {
      set key "$region $kind"
      lassign [expr {[dict exists $tree_load $key] ? [dict get $tree_load $key] : {0 0}}] pins load
      set switching [expr {[dict exists $tree_switching $key] ? [lindex [dict get $tree_switching $key] 0] : 0.0}]
      append line [format " %7s %9.3f %9s" [expr {$kind eq "wire" ? "" : $pins}] [expr {$load * 1e-3}] [mw $switching]]
      row $run clock_load $key pins $pins
      row $run clock_load $key pf [format %.4f [expr {$load * 1e-3}]]
      row $run clock_load $key switching_mw [mw $switching]
    }
    say $line
  }
  say ""
  foreach origin {synthesis rtl} title {Synthesis RTL} {
    gate_tables $run $origin $title
  }
  puts [format "%s: %s mW at TT" $run [mw [lindex $design 3]]]
}

set handle [open [file join $out_dir summary.tsv] w]
puts $handle [join [list run section item quantity value] "\t"]
puts $handle [join $summary "\n"]
close $handle
set handle [open [file join $out_dir report.txt] w]
puts $handle [join $report "\n"]
close $handle
puts "wrote [file join $out_dir summary.tsv] and report.txt"
