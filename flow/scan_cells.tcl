# Scan twin of each flip-flop master
#
# Synthesis maps registers to DFFHQNx1..x3, whose twin SDFHx1..x3 has the same
# drive, pins and QN-only output plus SE and SI. Any other flip-flop (a Q output,
# a falling edge, an asynchronous clear) has no twin that keeps the function, so
# it may only sit in a reset synchronizer.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc is_flop_master {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_async_flop_master {master_name} {
  return [regexp {^DFFAS} $master_name]
}

# Hierarchical prefix of an instance name, for both separators that a netlist
# may use
proc instance_scope {name} {
  regsub {[./][^./]*$} $name "" scope
  return $scope
}

# Flip-flops of the reset synchronizers: every flop in the scope of a flop with
# an asynchronous clear
proc reset_sync_flops {block} {
  set scopes {}
  foreach inst [$block getInsts] {
    if {[is_async_flop_master [[$inst getMaster] getName]]} {
      dict set scopes [instance_scope [$inst getName]] 1
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_flop_master $master] && [dict exists $scopes [instance_scope [$inst getName]]]} {
      lappend flops $inst
    }
  }
  return $flops
}
