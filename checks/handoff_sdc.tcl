# Hand-off constraints against the project's, on the final layout
#
# The port slacks are compared without clock reconvergence credit. Both SDCs
# count the budgets from a register's clock pin, and the credit follows how
# much of the tree that register shares with each port register; sign-off's
# at_mean_arrival picks another register at each corner, the hand-off SDC one
# register for all, so the credit alone moves a port's slack by several ps.

proc fail {message} {
  puts "check-handoff-sdc: FAIL: $message"
  exit 1
}

proc read_lines {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  return $lines
}

# Worst slack comes in seconds, a pin's slack in the SDC's ps.
proc ps {value {scale 1e12}} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.3f [expr {$scale * $value}]]
}

# One SDC at one corner, in a session of its own as sign-off times it: worst
# slack of the mode, and every port's with and without the credit
#
# The figures compared are those without the common path credit. With it, a
# slack depends on how much clock path the launching register shares with
# the reference register, and at_mean_arrival may pick another register of
# the same arrival than the one that the hand-off SDC names: on release 1.2's
# layout an APB register picked at SS shared less path with prdata[19], and
# the worst slack with the credit read 2.6 ps lower for that reason alone.
if {$::env(CHECK_STEP) eq "time"} {
  set corner $::env(CHECK_CORNER)
  set ::timing_corners [list $corner]
  source flow/views.tcl
  read_db [layout_path 6_final.odb]
  source_for_stack $::env(RC_TCL)

  # Every message of the timer while the SDC is read counts against it.
  set sdc $::env(CHECK_SDC)
  if {![file exists $sdc]} {
    fail "no SDC $sdc"
  }
  sta::redirect_string_begin
  set failed [catch {read_routed_timing [layout_path 6_final.spef] $sdc 0} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$sdc: $message"
  }
  set notes [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $text]
  if {[llength $notes] > 0} {
    fail "$sdc at $corner: [join $notes {; }]"
  }

  set scene [lindex [sta::scenes] 0]
  set lines [list "mode\t$::env(CHECK_MODE)\t$corner" \
    "worst\t[ps [sta::worst_slack_scene $scene max]]\t[ps [sta::worst_slack_scene $scene min]]"]
  set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
  foreach kind {port_credit port} {
    if {$kind eq "port"} {
      sta::set_crpr_enabled 0
    }
    foreach port $ports {
      set object [get_ports $port]
      lappend lines "$kind\t$port\t[ps [get_property $object slack_max] 1]\t[ps [get_property $object slack_min] 1]"
    }
  }
  lappend lines "worst\tplain\t[ps [sta::worst_slack_scene $scene max]]\t[ps [sta::worst_slack_scene $scene min]]"
  set handle [open $::env(CHECK_OUT) w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "Slack of $sdc at $corner: [lindex $lines 1]"
  exit 0
}

# Both SDCs, each mode and corner. Anything missing or unread fails.
proc figures {path mode corner} {
  set found {}
  foreach line [read_lines $path] {
    set fields [split $line "\t"]
    set values [lrange $fields end-1 end]
    foreach value $values {
      if {[lindex $fields 0] ne "mode" && $value ne "INF" && ![string is double -strict $value]} {
        fail "$path: unread line '$line'"
      }
    }
    switch -- [lindex $fields 0] {
      mode {
        if {[lrange $fields 1 end] ne [list $mode $corner]} {
          fail "$path holds $line, not $mode at $corner"
        }
      }
      port_credit {}
      worst {
        if {[llength $fields] == 4 && [lindex $fields 1] eq "plain"} {
          dict set found "worst setup" [lindex $values 0]
          dict set found "worst hold" [lindex $values 1]
        } elseif {[llength $fields] != 3} {
          fail "$path: unread line '$line'"
        }
      }
      port {
        dict set found "[lindex $fields 1] setup" [lindex $values 0]
        dict set found "[lindex $fields 1] hold" [lindex $values 1]
      }
      default {fail "$path: unread line '$line'"}
    }
  }
  if {![dict exists $found "worst setup"]} {
    fail "$path holds no worst slack"
  }
  return $found
}

if {[llength $::env(CHECK_CASES)] == 0} {
  fail "no mode and corner to compare"
}

# The hand-off SDC's reference register arrives up to a picosecond off the
# one that at_mean_arrival picks at a corner (the file gives the figure),
# and every port slack moves by that much: the limits widen by the largest.
set reference_gap 0.0
foreach path $::env(CHECK_HANDOFF_SDCS) {
  foreach line [read_lines $path] {
    if {[regexp {whose clock arrives within ([0-9.]+) ps of theirs} $line -> gap]} {
      set reference_gap [expr {max($reference_gap, $gap)}]
    }
  }
}
set worst_limit [expr {$::env(CHECK_TOLERANCE) + $reference_gap}]
set port_limit [expr {$::env(CHECK_PORT_TOLERANCE) + $reference_gap}]

set failures 0
set rows {}
set port_worst 0.0
set port_worst_item ""
foreach case $::env(CHECK_CASES) {
  lassign [split $case :] mode corner
  set project [figures [file join $::env(CHECK_DIR) project_${mode}_$corner.tsv] $mode $corner]
  set handoff [figures [file join $::env(CHECK_DIR) handoff_${mode}_$corner.tsv] $mode $corner]
  set worst 0.0
  set differing 0
  dict for {item value} $project {
    if {![dict exists $handoff $item]} {
      puts "$mode $corner: $item missing from the hand-off timing"
      incr differing
      continue
    }
    set other [dict get $handoff $item]
    set limit [expr {[string match "worst *" $item] ? $worst_limit : $port_limit}]
    if {$value eq "INF" || $other eq "INF"} {
      set gap [expr {$value eq $other ? 0.0 : "Inf"}]
    } else {
      set gap [expr {abs($other - $value)}]
    }
    if {$gap > $limit} {
      incr differing
      if {$differing <= 10} {
        puts "$mode $corner: $item $value ps with the project's SDC, $other ps with the hand-off"
      }
    }
    if {[string match "worst *" $item]} {
      set worst [expr {max($worst, $gap)}]
    } elseif {$gap > $port_worst || $port_worst_item eq ""} {
      set port_worst $gap
      set port_worst_item "$mode $corner $item"
    }
  }
  if {[dict size $handoff] != [dict size $project]} {
    puts "$mode $corner: [dict size $handoff] figures with the hand-off, [dict size $project] with the project's SDC"
    incr differing
  }
  lappend rows [format "%-6s %-6s %10s %10s %10s %10s %6.3f" $mode $corner \
    [dict get $project "worst setup"] [dict get $handoff "worst setup"] \
    [dict get $project "worst hold"] [dict get $handoff "worst hold"] $worst]
  incr failures $differing
}

puts "Worst slack (ps) with the project's SDC and with the hand-off SDC"
puts [format "%-6s %-6s %10s %10s %10s %10s %6s" mode corner setup setup hold hold diff]
puts [format "%-6s %-6s %10s %10s %10s %10s %6s" "" "" project hand-off project hand-off ""]
puts [join $rows "\n"]
puts [format "Largest port difference: %.3f ps (%s)" $port_worst $port_worst_item]
puts [format "Limits: %.3f ps (worst) and %.3f ps (ports), with %.3f ps of reference register offset" \
  $worst_limit $port_limit $reference_gap]
if {$failures > 0} {
  fail [format "%d figures differ by more than %.3f ps (worst) or %.3f ps (ports)" $failures $worst_limit $port_limit]
}
puts "check-handoff-sdc: PASS"
