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
# The outline is frozen with the RTL (the specification's plan, RTL freeze):
# the netlist of the frozen RTL, with every flip-flop at its scan twin's
# area, over the core gives the 56% starting utilization. The core is a
# whole number of row pairs (0.54 um) and 0.054 um sites, and the margin of
# 2.16 um puts rows, sites and the die corner on one grid. The die comes from
# the flow's settings: the five-engine part's 218.484 x 165.240 um unless a
# derivative names its own.
lassign $::env(DIE) die_width die_height
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

# Starting utilization of this netlist in the frozen outline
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
set row_height 0.27
set site_width 0.054
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "Outline: cells %.0f um2 (%d scan flops), macros %.0f um2, starting utilization %.1f%%" \
  $cell_area $flop_count $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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
