# Picture of the placed design without wires: macros, cells, the floorplan's
# regions and bank channels, and the reserved M7 bands

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Regions and channels from the floorplan's settings, as regions of the
# picture's own copy of the design, and the bands from the band file as
# routing blockages on M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_dbu {values} {
  return [lmap value $values {expr {round($value * $::dbu)}}]
}

set handle [open $::env(PICTURE_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^region (\S+) (\S+ \S+ \S+ \S+)} $line -> name box]} {
    set region [odb::dbRegion_create $block picture_$name]
    odb::dbBox_create $region {*}[box_dbu $box]
  }
}
close $handle

set m7 [[ord::get_db_tech] findLayer M7]
set handle [open $::env(PICTURE_BANDS)]
set height 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^die (\S+) (\S+)} $line -> width height]} {
    continue
  }
  if {[regexp {^band (\S+) (\S+)} $line -> x1 x2]} {
    odb::dbObstruction_create $block $m7 {*}[box_dbu [list $x1 0 $x2 $height]]
  }
}
close $handle

# Wires, supply straps, pins and tracks hidden
save_image -width 1600 -display_option {Nets/* false} -display_option {Shape\ Types/Routing/* false} \
  -display_option {Shape\ Types/Pins false} \
  -display_option {Tracks/* false} -display_option {Misc/Regions true} $::env(PICTURE_FILE)
