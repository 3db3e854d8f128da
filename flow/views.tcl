# Timing views, wire values and thread count shared by every stage

set_thread_count $::env(LAYOUT_THREADS)

# Slow corner alone, unless the stage names its corners first (slow and fast
# for the repairs after the clock tree)
if {[info exists ::timing_corners]} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
  }
}

# Run a kit script line by line, leaving out the lines that name M8, M9, V7 or
# V8: the seven-layer stack has none of them, and the kit's scripts still do.
proc source_for_stack {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {\m(M8|M9|V7|V8|V9|Pad)\M} $line]} {
      continue
    }
    uplevel #0 $line
  }
}

proc layout_path {name} {
  return [file join $::env(LAYOUT_DIR) $name]
}

proc write_checkpoint_files {stage} {
  write_db [layout_path $stage.odb]
  write_def [layout_path $stage.def]
}

# Constraints behind a built tree
#
# The port budgets follow the tree only once the SDC is read again with the
# tree in place. For repair, scan_en is left free: the shift SDC holds it at 1,
# and with SE held at 1 the timer passes no edge through the clock gates, so
# the scan paths behind them would get no hold repair.
proc read_tree_constraints {sdc {scan_free 1}} {
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$scan_free} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Worst and total negative slack, setup and hold, at each corner (ps)
proc corner_slack {stage {mode func}} {
  set lines {}
  foreach corner [sta::corners] {
    set name [$corner name]
    set row [list $stage $mode $name]
    foreach side {max min} {
      lappend row [format %.1f [expr {1e12 * [sta::worst_slack_scene $corner $side]}]] \
        [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]]
    }
    puts [format "Slack %s %s %s: setup WNS %s TNS %s, hold WNS %s TNS %s" {*}$row]
    lappend lines [join $row "\t"]
  }
  return $lines
}

# Markers in a router violation report
proc drc_count {path} {
  if {![file exists $path]} {
    error "no router violation report $path"
  }
  set handle [open $path]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
