# Power of a routed layout at TT from simulated activity, by group, unit, Vt, net and register
#   POWER_DB POWER_SPEF POWER_SDC POWER_RUNS='NAME=ACTIVITY.tsv ...' POWER_OUT=DIR
#   LIBS_TYPICAL LIBS_SLOW LAYOUT_THREADS

set ::timing_corners {typical slow}
source [file join [file dirname [info script]] .. flow views.tcl]

read_db $::env(POWER_DB)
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
  set handle [open $saif_path w]
  puts $handle "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ps)"
  puts $handle "(DURATION $duration)\n(INSTANCE $design_name"
  set driver_pins 0
  foreach item $driven {
    lassign $item name net drivers
    lassign [dict get $activity $name] toggles high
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
  read_saif -scope $design_name $saif_path
  puts "$run: activity read, [expr {[clock seconds] - $start}] s"
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [string trim [sta::redirect_string_end]]
  if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated] || $annotated != $driver_pins} {
    error "$run: $driver_pins driver pins written, the timer took:\n$annotation"
  }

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
