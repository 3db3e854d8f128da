# Picture of release 1.2's change: the register block's corner with only the
# wires of the nets that the change routed anew (no supply grid), and its
# spares and the two registers that it feeds outlined

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"] {
  dict set touched $name 1
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The supply grid and the bands' obstructions would hide the rest
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Outlines: each used spare, and the two registers
set grow [expr {int(0.2 * $dbu)}]
set outlined {}
foreach line [split [string trim [read [open $::env(PICTURE_SPARES)]]] "\n"] {
  if {![string match "#*" $line]} {
    lappend outlined [lindex [split $line "\t"] 0]
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {u_regs.cfg_err$*} $name] || [string match {u_regs.cfg_rdata[[]0[]]$*} $name]} {
    lappend outlined [$inst getName]
  }
}
foreach name $outlined {
  set box [[$block findInst $name] getBBox]
  set region [odb::dbRegion_create $block picture_[llength [$block getRegions]]]
  odb::dbBox_create $region [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}
puts "Picture: [dict size $touched] nets, [llength $outlined] cells outlined"

save_image -area $::env(PICTURE_AREA) -width 1600 -display_option {Misc/Regions true} $::env(PICTURE_FILE)
