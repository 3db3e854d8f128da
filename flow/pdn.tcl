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
# The top feeds each rail at one M7 strap a column, a point every 30 um along
# it. At 85 mW a fed strap carries the current of a 30 um wide strip, and on
# 0.544 um M7 (0.74 ohm/um, the widest that the layer takes) the middle of a
# 30 um segment drops about 9 mV, more where a bank row lies in the span. So
# each column gets a second strap of each net outside the band, with no feed
# point of its own: a VSS strap midway between the VDD strap and the band,
# and a VDD strap midway between the band and the VSS strap. The M6 straps tie
# them to the fed straps.
set m7_width 0.544
set vdd_x [on_m7_track [expr {$column_x0 + 4.5}]]
set vss_x [on_m7_track [expr {$column_x0 + $feed_pitch - 4.5}]]
lassign [lindex $bands 0] band_x1 band_x2
set half_strap [expr {$m7_width / 2}]
set vss_inner_x [on_m7_track [expr {($vdd_x + $half_strap + $band_x1) / 2}]]
set vdd_inner_x [on_m7_track [expr {($band_x2 + $vss_x - $half_strap) / 2}]]

# The fed VSS strap nearest the west edge is 27 um from the ingress rows,
# which draw twice the average current, and the fed VDD strap nearest the
# east edge as far from the east rows. M6 carries that current sideways, so
# it has 0.288 um straps (the only wide width of the M5 to M6 via rule) at
# 1.8 um for each rail, and one more strap of the short net stands at each
# die edge to even out the load along it.
set core_urx [expr {[$core xMax] / double($dbu)}]
set vss_edge_x [on_m7_track [expr {$core_llx + 0.8}]]
set vdd_edge_x [on_m7_track [expr {$core_urx - 3.5}]]

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_offset 0.3
set m5_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# Channel straps
#
# The rows of a bank channel are 6.9 um long between the macro halos, and the
# 5.4 um M5 pitch puts one strap pair over them, sometimes near one end. The
# followpins then carry the macro clock buffers and the bank registers up to
# 5 um to it. Each channel gets a pair 1.7 um in from each macro edge, clear
# of the pin access at the edge, unless a pair of the main set already lies
# over the rows within 1.2 um of that place.
set channel_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [$inst getOrient] ne "MY"} {
    continue
  }
  set west [$inst getBBox]
  set east_x ""
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[[$other getMaster] getName] eq "fakeregfile_128x64" && [$box yMin] == [$west yMin] &&
        [$box xMin] > [$west xMax] && ($east_x eq "" || [$box xMin] < $east_x)} {
      set east_x [$box xMin]
    }
  }
  lappend channel_xs [list [expr {[$west xMax] / double($dbu)}] [expr {$east_x / double($dbu)}]]
}
set pair_span [expr {0.12 + 0.072}]
foreach channel [lsort -unique $channel_xs] {
  lassign $channel x1 x2
  foreach x [list [expr {$x1 + 1.7}] [expr {$x2 - 1.7 - $pair_span}]] {
    set offset [expr {$x - $core_llx}]
    set main [expr {$m5_offset + round(($offset - $m5_offset) / $m5_pitch) * $m5_pitch}]
    set main_x [expr {$main + $core_llx}]
    set over_rows [expr {$main_x > $x1 + 1.0 && $main_x + $pair_span < $x2 - 1.0}]
    if {abs($main - $offset) > 1.2 || !$over_rows} {
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $die_width -offset $offset \
        -number_of_straps 1
    }
  }
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 1.8 -offset 0.513
foreach {net x} [list VDD $vdd_x VSS $vss_x VSS $vss_inner_x VDD $vdd_inner_x] {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $feed_pitch -nets $net \
    -offset [expr {$x - $core_llx}]
}
foreach {net x} [list VSS $vss_edge_x VDD $vdd_edge_x] {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $die_width -nets $net \
    -offset [expr {$x - $core_llx}] -number_of_straps 1
}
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
