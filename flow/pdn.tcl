# Power grid and reserved M7 bands

source [file join [file dirname [info script]] views.tcl]
read_db [layout_path 1_floorplan.odb]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]

# Columns and bands
#
# The top feeds the block on a 30 um pitch and reserves one third of the M7
# tracks. The whole 30 um columns are centred on the die, each with one band
# in its middle; the bands together take a third of the die width. Band edges
# lie on the M7 track grid.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_x0 [expr {[lindex [$m7_grid getGridX] 0] / double($dbu)}]
set m7_pitch [expr {([lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]) / double($dbu)}]
proc on_m7_track {x} {
  return [expr {$::m7_x0 + round(($x - $::m7_x0) / $::m7_pitch) * $::m7_pitch}]
}

set feed_pitch 30.0
set columns [expr {int(floor($die_width / $feed_pitch))}]
set column_x0 [expr {($die_width - $columns * $feed_pitch) / 2}]
set band_width [expr {$die_width / 3.0 / $columns}]
set bands {}
for {set column 0} {$column < $columns} {incr column} {
  set centre [expr {$column_x0 + ($column + 0.5) * $feed_pitch}]
  lappend bands [list [on_m7_track [expr {$centre - $band_width / 2}]] [on_m7_track [expr {$centre + $band_width / 2}]]]
}

# No signal uses M7 inside a band
foreach band $bands {
  lassign $band x1 x2
  odb::dbObstruction_create $block $m7 [expr {round($x1 * $dbu)}] 0 [expr {round($x2 * $dbu)}] [$die yMax]
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
#
# At about 100 mW (our estimate until the workload gives its figure) the
# block draws 5.4 uA per um2. A 30 um column is fed every 30 um along its VDD
# strap, so a strap segment collects 4.9 mA fed from both ends, and on M7 at
# 0.4 ohm a square its middle drops I R / 8: 13 mV at the widest width the
# layer allows (0.544 um), 25 mV at 0.288 um. Each M6 strap carries its 5.4 um
# share 15 um sideways to the nearest M7 strap of its net: 4 mV at 0.288 um.
# That leaves about 4 mV of the 21 mV (3% of 0.7 V) for M5, the via stacks
# and the rails. The VDD strap lies 4.5 um east of its column's start and the
# VSS strap 4.5 um west of its end, both clear of the band.
set m7_width 0.544
set vdd_x [on_m7_track [expr {$column_x0 + 4.5}]]
set vss_x [on_m7_track [expr {$column_x0 + $feed_pitch - 4.5}]]

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $feed_pitch -nets VDD \
  -offset [expr {$vdd_x - $core_llx}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $feed_pitch -nets VSS \
  -offset [expr {$vss_x - $core_llx}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, and the generated arrays put them 34 nm
# apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macros: supply stripes on M4, joined to the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bands and feed points for the abstract and the sign-off's power sources
set feed_rows [expr {int(floor($die_height / $feed_pitch))}]
set feed_y0 [expr {($die_height - $feed_rows * $feed_pitch) / 2 + $feed_pitch / 2}]
set bands_file [open [layout_path bands.txt] w]
puts $bands_file "# die width height, M7 bands x1 x2, feed points net layer x y (um)"
puts $bands_file [format "die %.3f %.3f" $die_width $die_height]
foreach band $bands {
  puts $bands_file [format "band %.3f %.3f" {*}$band]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $feed_rows} {incr row} {
    set y [expr {$feed_y0 + $row * $feed_pitch}]
    puts $bands_file [format "feed VDD M7 %.3f %.3f" [expr {$vdd_x + $column * $feed_pitch}] $y]
    puts $bands_file [format "feed VSS M7 %.3f %.3f" [expr {$vss_x + $column * $feed_pitch}] $y]
  }
}
close $bands_file

write_checkpoint_files 2_pdn
