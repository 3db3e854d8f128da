# Floorplan: outline, rows, tracks, macros, taps and pins

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

# Outline
#
# The core is sized at 56% utilization: standard cells, counted with every
# flip-flop already at its scan twin's area, plus the macros. The first full
# synthesis at four engines has 12,293 um2 of cells (17,385 flops at SDFH
# area) and 4,845 um2 of macros, so the core is 17,138 / 0.56 = 30,600 um2,
# which at 4:3 is 201.7 x 151.7 um; with a 2.16 um margin the die is
# 206.0 x 156.1 um. Until the outline is frozen with the RTL it follows the
# netlist: rows come in pairs (0.54 um) so that both supply rails end alike,
# and the width is a whole number of 0.054 um sites.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] * 1e-6}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

set utilization 0.56
set aspect [expr {4.0 / 3.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054

# An early netlist with units missing does not fill the bank rows, the
# ingress column and the ACM table (about 165 um); the outline then keeps
# its shape at that width and the utilization falls below the target.
set least_width 165.0
if {sqrt($core_area * $aspect) < $least_width} {
  puts [format "Outline: %.0f um2 of core is too small for the macros, using %.0f um of width" $core_area $least_width]
  set core_area [expr {$least_width * $least_width / $aspect}]
}
set core_height [expr {2 * round(sqrt($core_area / $aspect) / (2 * $row_height)) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# The margin is a whole number of row pairs and sites, so that rows, sites
# and the die corner share one grid.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: cells %.0f um2 (%d scan flops), macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $flop_count $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source_for_stack $::env(TRACKS_TCL)

source [file join [file dirname [info script]] macros.tcl]

# Taps
#
# With taps every 25 um, staggered by row, no cell is more than 12.5 um
# along either of its wells from a tap, well inside the 30 um rule. Rows keep
# 1 um clear of each macro for its pins.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

source [file join [file dirname [info script]] pins.tcl]

# Settings that later stages and the floorplan check read
set settings [open [layout_path floorplan.txt] w]
puts $settings "utilization_target $utilization"
puts $settings "aspect_target [format %.4f $aspect]"
puts $settings "cell_area_um2 [format %.1f $cell_area]"
puts $settings "macro_area_um2 [format %.1f $macro_area]"
puts $settings "die 0 0 [format {%.3f %.3f} $die_width $die_height]"
puts $settings "core [format {%.3f %.3f %.3f %.3f} $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]"
foreach {name box} $floorplan_regions {
  puts $settings "region $name [format {%.3f %.3f %.3f %.3f} {*}$box]"
}
close $settings

write_checkpoint_files 1_floorplan
