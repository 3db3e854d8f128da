# Picture of a placed or routed design, with the spare cell groups outlined

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Spare groups as regions of the picture's own copy of the design, each the
# box of its cells grown by 2 um, so that a group shows at the README's scale
set block [ord::get_db_block]
set grow [expr {2 * [$block getDbUnitsPerMicron]}]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x1 y1 x2 y2
      dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {group box} $groups {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block picture_spare_$group]
  odb::dbBox_create $region [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
}
puts "Picture: [dict size $groups] spare groups outlined"

save_image -width 1600 -display_option {Misc/Regions true} $::env(PICTURE_FILE)
