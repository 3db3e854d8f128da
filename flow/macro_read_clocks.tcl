# Clock arrival at each SRAM macro against the registers that its read data
# reaches, on the final layout, one corner a session
#
# MACRO_READ_STEP=arrival (fast corner): for each macro, the clock arrival at
# its read clock pin (rclk, or clk of a single-clock macro), the registers
# reached from its outputs through at most six cells and the mean, least and
# most clock arrival at their clock pins, the hold cells on those paths and
# the hold cells ahead of its inputs, and the buffers from its clock pin up to
# the clock port. MACRO_READ_STEP=setup (slow corner):
# the worst setup slack of the paths that start at each macro, added to the
# first step's table. Times in ps. A report, not a check: it fails on an
# arrival or a slack that it cannot read, and on a macro without registers.

set step $::env(MACRO_READ_STEP)
set table $::env(MACRO_READ_TABLE)
set ::timing_corners [list [dict get {arrival fast setup slow} $step]]
source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 6_final.odb]
source_for_stack $::env(RC_TCL)
read_routed_timing [layout_path 6_final.spef] $::env(SDC_FUNC) 0
set block [ord::get_db_block]

proc clock_arrival {pin_name} {
  sta::redirect_string_begin
  report_arrival -digits 2 [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp {core_clk \^\) r ([-0-9.]+):[-0-9.]+} $text -> early]} {
    error "no rising core_clk arrival read at $pin_name:\n$text"
  }
  return $early
}

# The buffers from a clock pin up to the clock port, nearest first
proc clock_buffers {iterm} {
  set names {}
  set net [$iterm getNet]
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$net getName] has neither a driver nor a port"
    }
    set inst [$driver getInst]
    lappend names [$inst getName]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "[$inst getName] on the clock path has no input A"
    }
    set net [$input getNet]
  }
  return $names
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "no macro in the layout"
}

if {$step eq "arrival"} {
  set out [open $table w]
  puts $out [join {macro read_clock_pin read_clock_ps registers register_mean_ps register_min_ps register_max_ps \
    early_ps hold_cells_read hold_cells_inputs buffers_from_port clock_buffers} "\t"]
  foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [$macro getName]
    set clock_term [$macro findITerm rclk]
    if {$clock_term eq "NULL"} {
      set clock_term [$macro findITerm clk]
    }
    if {$clock_term eq "NULL"} {
      error "$name has neither rclk nor clk"
    }
    set clock_pin $name/[[$clock_term getMTerm] getName]
    set macro_arrival [clock_arrival $clock_pin]

    # Forward from the outputs to the first registers
    set registers {}
    set holds {}
    set front {}
    foreach iterm [$macro getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [list [$iterm getNet] 0]
      }
    }
    set seen {}
    while {[llength $front] > 0} {
      lassign [lindex $front 0] net depth
      set front [lrange $front 1 end]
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
          set sink_name [$sink getName]
          if {![dict exists $registers $sink_name]} {
            dict set registers $sink_name [clock_arrival $sink_name/CLK]
          }
          continue
        }
        if {[is_hold $sink]} {
          dict set holds [$sink getName] 1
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
    set arrivals [dict values $registers]
    if {[llength $arrivals] == 0} {
      error "$name: no register found behind its outputs"
    }
    set sum 0.0
    foreach value $arrivals {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $arrivals]}]

    # Backward from the inputs through hold cells alone
    set input_holds {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $clock_term} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
          break
        }
        dict set input_holds [[$driver getInst] getName] 1
        set net "NULL"
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set net [$input getNet]
          }
        }
      }
    }
    puts $out [join [list $name $clock_pin $macro_arrival [llength $arrivals] [format %.2f $mean] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [format %.2f [expr {$mean - $macro_arrival}]] \
      [dict size $holds] [dict size $input_holds] [llength [clock_buffers $clock_term]] \
      [join [clock_buffers $clock_term] ","]] "\t"]
  }
  close $out
  puts "Macro read clocks: [llength $macros] macros in $table"
} else {
  set handle [open $table]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set rows [list "[lindex $lines 0]\tread_setup_slack_slow_ps"]
  foreach line [lrange $lines 1 end] {
    set name [lindex [split $line "\t"] 0]
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_cells $name] -digits 2 -group_path_count 1
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "no setup slack read from $name:\n$text"
    }
    lappend rows "$line\t$slack"
  }
  set handle [open $table w]
  puts $handle [join $rows "\n"]
  close $handle
  puts "Macro read clocks: setup slack of [expr {[llength $rows] - 1}] macros added to $table"
}
