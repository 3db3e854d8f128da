# Failing setup endpoints of a routed layout at SS in functional mode, by unit and kind of path, and the worst paths
#   GRADE_DB GRADE_SPEF GRADE_SDC GRADE_OUT GRADE_WORST LIBS_SLOW LAYOUT_THREADS

foreach name {GRADE_DB GRADE_SPEF GRADE_SDC} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}
source [file join [file dirname [info script]] .. flow views.tcl]

read_db $::env(GRADE_DB)
read_routed_timing $::env(GRADE_SPEF) $::env(GRADE_SDC) 0

set out_dir $::env(GRADE_OUT)
set worst_count $::env(GRADE_WORST)
if {![string is entier -strict $worst_count] || $worst_count < 1} {
  error "GRADE_WORST must be a count of paths: $worst_count"
}
file mkdir $out_dir
set block [ord::get_db_block]

# Every cell must have a timing view.
set unlinked {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set db_master [[ord::get_db] findMaster $master]
  if {[$db_master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend unlinked $master
  }
}
if {[llength $unlinked] > 0} {
  error "no timing view of [join $unlinked {, }]"
}

# Parasitics
#
# Drivers without parasitics are allowed only on nets that drive nothing
# (unused spare outputs, a full adder's carry, unread macro outputs and
# input ports).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated ""
set partial ""
set bare_drivers {}
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $partial eq ""} {
    lappend bare_drivers $name
  } else {
    error "parasitic annotation line not understood: $line"
  }
}
if {$unannotated eq "" || $partial eq "" || $unannotated != [llength $bare_drivers]} {
  error "parasitic annotation report not understood:\n$annotation"
}
if {$partial > 0} {
  error "$partial drivers partially without parasitics"
}
set loaded {}
foreach name $bare_drivers {
  set pin [get_pins -quiet $name]
  set port [$block findBTerm [string map {\\ {}} $name]]
  if {$pin ne ""} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    error "unannotated driver $name not found"
  }
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loaded $name
      break
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loaded $name
      break
    }
  }
}
if {[llength $loaded] > 0} {
  error "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 9]"
}
puts "Parasitics: $unannotated drivers without, none of them loaded"

set clock [get_clocks -quiet core_clk]
if {$clock eq "" || ![get_property $clock is_propagated]} {
  error "core_clk missing or not propagated"
}
set period [get_property $clock period]
puts "core_clk period $period ps, propagated"

# Names
proc pin_instance {pin} {
  return [get_full_name [$pin instance]]
}

proc name_unit {name} {
  set parts [split $name .]
  if {[llength $parts] == 1} {
    return [expr {[string match spare_* $name] ? "spares" : "top level"}]
  }
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# Register group of an instance and pin: indices and the synthesis suffix
# dropped (g_engine.u_engine.lane_full/D)
proc pin_key {pin} {
  if {[$pin is_top_level_port]} {
    regsub -all {\[[0-9]+\]} [get_full_name $pin] {} port
    return "port:$port"
  }
  regsub {\$_[A-Za-z0-9_]*$} [pin_instance $pin] {} name
  regsub -all {\[[0-9]+\]} "$name/[get_property $pin lib_pin_name]" {} key
  return $key
}

# Kinds of path
#
# The first kind whose test holds names the path. A test sees the start and
# end keys of pin_key, whether either is a port, and the end cell's master.
set kinds {
  ports {ports: from an input or to an output}
    {$start_port || $end_port}
  clock_gates {clock-gate enables: the ENA or SE pin of an ICG cell}
    {[string match ICG* $end_master] && [regexp {/(ENA|SE)$} $end]}
  credit {credit counters: a carrier's credit count or its credit pulse register}
    {[regexp {^u_out_xbar\.credit(_in)?/} $end]}
  bank_arbiters {bank arbiters: an engine's read request through a bank's arbiter to the macro, the arbiter or the grant back}
    {[regexp {^u_buffer\.g_bank\.(upper|read_port|read_valid|u_ram_(low|high)\.u_macro/(raddr_in|ren_in))$} $end]
      || ([regexp {^g_engine\.u_engine\.rd_(req|line)/} $start] && [string match g_engine.* $end])}
  allocator_grant {allocator grant to an engine's plan position, fragment queue and line fetch}
    {[regexp {^u_frag_alloc\.(frag|frag_gnt|frag_none)/} $start] && [string match g_engine.* $end]}
  fill_loop {engines' fill-count loop: lane flags, output beat and slot, frame count}
    {[regexp {^g_engine\.u_engine\.(lane_full|out_slot|out_beat|out_count|out_first|out_last|out_valid|out_sof|out_eof|frame_head|frame_count)/} $end]}
  engine_assembly {engines' beat assembly: line data and headers through the lane writes into out_data}
    {[regexp {^g_engine\.u_engine\.(out_data|out_carrier|slot_data|control_[a-z_]+|aligned_[a-z_]+|arrived_[a-z_]+|granted_[a-z_]+)/} $end]}
  engine_plan {engines' plan position, fragment queue and fetch from their own state or the scheduler}
    {[string match g_engine.* $end]}
  crossbars {crossbars: bank reads into the read crossbar, engine beats into the carrier ports}
    {[regexp {^u_(read_xbar|out_xbar)\.} $end]}
  allocator_queue {allocator and descriptor queue: remaining bytes, tags, release pointer, descriptors}
    {[regexp {^u_(frag_alloc|desc_queue)\.} $end]}
  registers {register block: event counters and read data}
    {[string match u_regs.* $end]}
  other {other}
    {1}
}

proc path_kind {start end start_port end_port end_master} {
  foreach {kind label test} $::kinds {
    if $test {
      return $kind
    }
  }
}

# One path for each endpoint; an endpoint in two path groups keeps its worst.
proc path_entry {path_end} {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set start_port [$start_pin is_top_level_port]
  set end_port [$end_pin is_top_level_port]
  set start [pin_key $start_pin]
  set end [pin_key $end_pin]
  set end_master [expr {$end_port ? "" : [get_property [$end_pin instance] ref_name]}]
  set unit [expr {$end_port ? "ports" : [name_unit [pin_instance $end_pin]]}]
  return [dict create slack [get_property $path_end slack] path $path_end start [get_full_name $start_pin] \
    start_key $start end_key $end unit $unit kind [path_kind $start $end $start_port $end_port $end_master]]
}

proc worst_by_endpoint {path_ends} {
  set found [dict create]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set name [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $found $name] || [dict get $found $name slack] > $slack} {
      dict set found $name [path_entry $path_end]
    }
  }
  return $found
}

# Failing endpoints
set failing [dict filter [worst_by_endpoint [find_timing_paths -path_delay max -group_path_count 100000000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]] script {name entry} {expr {[dict get $entry slack] < 0}}]

# The figures must be the timer's own: worst slack, total and count.
set corner [lindex [sta::corners] 0]
set timer_wns [expr {1e12 * [sta::worst_slack_scene $corner max]}]
set timer_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}]
set timer_count [sta::endpoint_violation_count max]
set order [lsort -real -index 1 [lmap {name entry} $failing {list $name [dict get $entry slack]}]]
set wns $timer_wns
set tns 0.0
foreach item $order {
  set tns [expr {$tns + [lindex $item 1]}]
}
set first [expr {[llength $order] > 0 ? [lindex $order 0 1] : 0.0}]
if {[llength $order] != $timer_count || abs($tns - $timer_tns) > 0.5 || ($wns < 0 && abs($first - $wns) > 0.01)} {
  error [format "endpoints %d against the timer's %d, TNS %.2f against %.2f, WNS %.2f against %.2f ps" \
    [llength $order] $timer_count $tns $timer_tns $first $wns]
}
puts [format "Setup at SS, func: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns [llength $order]]

# Cells on a path: stages, Vt, wire and hold buffers
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> suffix]} {
    return [dict get {L LVT SL SLVT R RVT} $suffix]
  }
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    return macro
  }
  error "no Vt in master $master"
}

proc path_detail {path_end} {
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] pin]
  if {[$first is_top_level_port]} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set clock_pins [get_pins -quiet -of_objects [$first instance] -filter "is_register_clock==1"]
    if {[llength $clock_pins] != 1} {
      error "launch cell of [get_full_name $first] has [llength $clock_pins] clock pins"
    }
    set launch [get_property $clock_pins arrival_max_rise]
  }
  set end_instance [expr {[[get_property $path_end endpoint] is_top_level_port] ? "" \
    : [pin_instance [get_property $path_end endpoint]]}]
  set cells {}
  set vts [dict create LVT 0 SLVT 0 RVT 0 macro 0]
  set hold 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set port [$pin is_top_level_port]
    set driver [expr {[get_property $pin direction] eq ($port ? "input" : "output")}]
    if {$previous ne "" && !$driver && [lindex $previous 0]} {
      set wire [expr {$wire + $arrival - [lindex $previous 1]}]
    }
    if {!$port} {
      set instance [pin_instance $pin]
      if {$instance ne $end_instance && $instance ni $cells} {
        lappend cells $instance
        dict incr vts [vt_of [get_property [$pin instance] ref_name]]
        if {[string match hold* $instance]} {
          incr hold
        }
      }
    }
    set previous [list $driver $arrival]
  }
  set data [expr {[get_property $path_end arrival] - $launch}]
  return [dict create stages [llength $cells] vts $vts hold $hold wire $wire data $data]
}

foreach item $order {
  set name [lindex $item 0]
  dict set failing $name detail [path_detail [dict get $failing $name path]]
}

# Groups by unit and by kind
proc add_entry {dict_name key slack hold} {
  upvar $dict_name groups
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 0.0 0]
  }
  lassign [dict get $groups $key] count total worst held
  dict set groups $key [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}] \
    [expr {$held + ($hold > 0)}]]
}
set units [dict create]
set kind_groups [dict create]
set pairs [dict create]
set bins [dict create]
foreach item $order {
  lassign $item name slack
  set entry [dict get $failing $name]
  set hold [dict get $entry detail hold]
  add_entry units [dict get $entry unit] $slack $hold
  add_entry kind_groups [dict get $entry kind] $slack $hold
  regsub {/[^/]*$} [dict get $entry start_key] {} start_register
  add_entry pairs "$start_register -> [dict get $entry end_key]" $slack $hold
  set bin "below -30"
  foreach edge {-10 -20 -30} {
    if {$slack >= $edge} {
      set bin [format "%d to %d" $edge [expr {$edge + 10}]]
      break
    }
  }
  dict incr bins $bin
}

set report {}
proc say {text} {
  lappend ::report $text
}
proc group_table {title groups keys} {
  say $title
  say [format "  %-28s %9s %9s %10s %7s %9s" "" endpoints "WNS ps" "TNS ps" "TNS %" "with hold"]
  foreach key $keys {
    if {![dict exists $groups $key]} {
      continue
    }
    lassign [dict get $groups $key] count total worst held
    say [format "  %-28s %9d %9.1f %10.1f %7.1f %9d" $key $count $worst $total \
      [expr {$::tns < 0 ? 100.0 * $total / $::tns : 0.0}] $held]
  }
  say ""
}

say "Layout $::env(GRADE_DB)"
say "Parasitics $::env(GRADE_SPEF)"
say "Constraints $::env(GRADE_SDC), core_clk $period ps, propagated clocks"
say ""
say [format "Setup at SS, func: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns [llength $order]]
say ""
say "Failing endpoints by slack (ps)"
foreach bin {{-10 to 0} {-20 to -10} {-30 to -20} {below -30}} {
  say [format "  %-12s %6d" $bin [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]]
}
say ""

set unit_order {u_ingress u_desc_queue u_frag_alloc u_buffer u_read_xbar u_scheduler u_acm_table}
foreach unit [lsort -dictionary [dict keys $units]] {
  if {[string match g_engine* $unit]} {
    lappend unit_order $unit
  }
}
lappend unit_order u_out_xbar u_apb u_regs u_core_reset u_apb_reset ports "top level" spares
foreach unit [dict keys $units] {
  if {$unit ni $unit_order} {
    error "endpoint unit $unit is in no table"
  }
}
group_table "By unit of the endpoint" $units $unit_order
set kind_order [lmap {kind label test} $kinds {set kind}]
group_table "By kind of path" $kind_groups $kind_order

# Cells on the failing paths of each kind; wire share is net delay over data arrival
set cell_sums [dict create]
foreach item $order {
  set entry [dict get $failing [lindex $item 0]]
  set detail [dict get $entry detail]
  set figures [list 1 [dict get $detail stages] {*}[lmap vt {LVT SLVT RVT} {dict get $detail vts $vt}] \
    [dict get $detail wire] [dict get $detail data] [dict get $detail hold]]
  foreach key [list [dict get $entry kind] all] {
    if {![dict exists $cell_sums $key]} {
      dict set cell_sums $key [lmap figure $figures {expr 0}]
    }
    dict set cell_sums $key [lmap old [dict get $cell_sums $key] new $figures {expr {$old + $new}}]
  }
}
say "Cells on the failing paths by kind"
say [format "  %-28s %9s %7s %6s %6s %6s %6s %5s" "" paths stages "LVT %" "SLVT %" "RVT %" "wire %" hold]
foreach kind [list {*}$kind_order all] {
  if {![dict exists $cell_sums $kind]} {
    continue
  }
  lassign [dict get $cell_sums $kind] paths stages lvt slvt rvt wire data hold
  set cells [expr {max(1, $lvt + $slvt + $rvt)}]
  say [format "  %-28s %9d %7.1f %6.1f %6.1f %6.1f %6.1f %5d" $kind $paths [expr {double($stages) / $paths}] \
    [expr {100.0 * $lvt / $cells}] [expr {100.0 * $slvt / $cells}] [expr {100.0 * $rvt / $cells}] \
    [expr {100.0 * $wire / $data}] $hold]
}
say ""

say "Kinds"
foreach {kind label test} $kinds {
  say [format "  %-16s %s" $kind $label]
}
say ""

set pair_order [lsort -real -index 1 [lmap {key figures} $pairs {list $key [lindex $figures 1]}]]
say "Register pairs with the most TNS"
say [format "  %9s %9s %10s  %s" endpoints "WNS ps" "TNS ps" "start -> end"]
foreach item [lrange $pair_order 0 19] {
  lassign [dict get $pairs [lindex $item 0]] count total worst
  say [format "  %9d %9.1f %10.1f  %s" $count $worst $total [lindex $item 0]]
}
say ""

# Worst paths, failing or not
set worst [worst_by_endpoint [find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1 \
  -sort_by_slack]]
set worst_order [lsort -real -index 1 [lmap {name entry} $worst {list $name [dict get $entry slack]}]]
set worst_rows {}
say "Worst $worst_count paths"
say [format "  %3s %7s %6s %4s %4s %4s %6s %6s %5s %4s  %s" "" slack stages LVT SLVT RVT wire data wire% hold "start -> end (kind)"]
set rank 0
foreach item [lrange $worst_order 0 [expr {$worst_count - 1}]] {
  lassign $item name slack
  set entry [dict get $worst $name]
  set detail [path_detail [dict get $entry path]]
  set share [expr {100.0 * [dict get $detail wire] / [dict get $detail data]}]
  set vts [dict get $detail vts]
  say [format "  %3d %7.1f %6d %4d %4d %4d %6.1f %6.1f %5.1f %4d  %s -> %s (%s)" [incr rank] $slack \
    [dict get $detail stages] [dict get $vts LVT] [dict get $vts SLVT] [dict get $vts RVT] \
    [dict get $detail wire] [dict get $detail data] $share [dict get $detail hold] \
    [dict get $entry start] $name [dict get $entry kind]]
  lappend worst_rows [join [list $rank [format %.2f $slack] [dict get $entry start] $name [dict get $entry unit] \
    [dict get $entry kind] [dict get $detail stages] [dict get $vts LVT] [dict get $vts SLVT] [dict get $vts RVT] \
    [dict get $vts macro] [format %.2f [dict get $detail wire]] [format %.2f [dict get $detail data]] \
    [format %.1f $share] [dict get $detail hold]] "\t"]
}
say ""
say "stages: cells with an arc on the data path, the launch register included; wire: net delay (ps);"
say "data: arrival at the endpoint less the launch clock's arrival at the launch register (ps); hold: hold buffers"

# Files
set handle [open [file join $out_dir endpoints.tsv] w]
puts $handle "slack_ps\tendpoint\tstartpoint\tunit\tkind\tstages\tlvt\tslvt\trvt\tmacro\twire_ps\tdata_ps\thold_buffers"
foreach item $order {
  lassign $item name slack
  set entry [dict get $failing $name]
  set detail [dict get $entry detail]
  set vts [dict get $detail vts]
  puts $handle [join [list [format %.2f $slack] $name [dict get $entry start] [dict get $entry unit] [dict get $entry kind] \
    [dict get $detail stages] [dict get $vts LVT] [dict get $vts SLVT] [dict get $vts RVT] [dict get $vts macro] \
    [format %.2f [dict get $detail wire]] [format %.2f [dict get $detail data]] [dict get $detail hold]] "\t"]
}
close $handle

set handle [open [file join $out_dir groups.tsv] w]
puts $handle "table\tgroup\tendpoints\twns_ps\ttns_ps\twith_hold_buffers"
set held [llength [lmap item $order {expr {[dict get $failing [lindex $item 0] detail hold] > 0 ? 1 : [continue]}}]]
foreach {table groups keys} [list total [dict create all [list [llength $order] $tns $wns $held]] all \
    unit $units $unit_order kind $kind_groups $kind_order] {
  foreach key $keys {
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] count total worst held
      puts $handle [join [list $table $key $count [format %.2f $worst] [format %.2f $total] $held] "\t"]
    }
  }
}
close $handle

set handle [open [file join $out_dir worst.tsv] w]
puts $handle "rank\tslack_ps\tstartpoint\tendpoint\tunit\tkind\tstages\tlvt\tslvt\trvt\tmacro\twire_ps\tdata_ps\twire_pct\thold_buffers"
puts $handle [join $worst_rows "\n"]
close $handle

set handle [open [file join $out_dir report.txt] w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
puts "wrote $out_dir/report.txt, endpoints.tsv, groups.tsv and worst.tsv"
