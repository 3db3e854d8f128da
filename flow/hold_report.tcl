# Hold buffers by the kind of path that they repair

source [file join [file dirname [info script]] views.tcl]
set stage $::env(HOLD_STAGE)
read_db [layout_path $stage.odb]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set pin [[$iterm getMTerm] getName]
  if {[$master isSequential]} {
    if {$pin eq "SI"} {
      return scan
    }
    if {$pin eq "SE"} {
      return scan_enable
    }
    return register
  }
  return logic
}

# Chain root: the first driver ahead of the hold buffers, through the
# buffers that the flow puts at the ports
proc chain_root {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_hold $inst] && ![string match input* [$inst getName]]} {
      return [list [pin_kind $driver] [$inst getName]]
    }
  }
}

# Endpoints behind a pin: registers, macros and ports reached through logic,
# a few levels deep
proc endpoint_kinds {iterm {depth 6}} {
  set kind [pin_kind $iterm]
  if {$kind ne "logic"} {
    return [list $kind]
  }
  if {$depth == 0} {
    return {}
  }
  set kinds {}
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend kinds output_port
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend kinds {*}[endpoint_kinds $load [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $kinds]
}

# Chain loads: every pin behind the hold buffers, and the buffers' area
proc chain_loads {inst} {
  set loads {}
  set count 0
  set area 0
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    incr count
    set master [$current getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold [$load getInst]]} {
          lappend queue [$load getInst]
        } else {
          lappend loads {*}[endpoint_kinds $load]
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend loads output_port
      }
    }
  }
  return [list $loads $count $area]
}

# A chain is classed by its root first (an input port), then by its loads
set chains {}
set buffers {}
set areas {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  lassign [chain_root $inst] root_kind root_name
  lassign [chain_loads $inst] loads count area
  if {$root_kind eq "port"} {
    regsub {\[.*} $root_name {} port
    set class "input port $port"
  } elseif {"macro" in $loads} {
    set class "macro input"
  } elseif {"scan" in $loads} {
    set class "scan input"
  } elseif {"output_port" in $loads} {
    set class "output port"
  } elseif {$root_kind eq "macro"} {
    set class "macro output to register"
  } else {
    set class "register to register"
  }
  dict incr chains $class
  dict incr buffers $class $count
  if {![dict exists $areas $class]} {
    dict set areas $class 0
  }
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}

set total 0
set total_area 0
puts [format "%-34s %8s %8s %10s" class chains buffers area_um2]
foreach class [lsort [dict keys $buffers]] {
  set area [expr {[dict get $areas $class] / double($micron * $micron)}]
  puts [format "%-34s %8d %8d %10.1f" $class [dict get $chains $class] [dict get $buffers $class] $area]
  incr total [dict get $buffers $class]
  set total_area [expr {$total_area + $area}]
}
puts [format "%-34s %8s %8d %10.1f" total "" $total $total_area]
