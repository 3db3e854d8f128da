# Pins
#
# Ingress on the west edge, carriers on the east edge in modem order with
# carrier 0 at the north end, and clocks, resets, APB and scan on the south
# edge. Each scan chain's pins sit below the strip of the core that the chain
# is stitched through; the APB chain's pins are with the APB.

set die [$block getDieArea]
set die_width_um [expr {[$die xMax] * $um}]
set die_height_um [expr {[$die yMax] * $um}]
set core_llx_um [expr {$core_llx * $um}]
set core_width_um [expr {($core_urx - $core_llx) * $um}]
set bank_east_um [expr {$bank_x1 * $um}]
set corner 3.0

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc pin_region {names region} {
  if {[llength $names] == 0} {
    error "no port for region $region"
  }
  set_io_pin_constraint -pin_names $names -region $region
  foreach name $names {
    dict set ::pins_assigned $name 1
  }
}
set pins_assigned {}

# West: ingress stream
pin_region [port_names {^s_axis_}] [format "left:%.2f-%.2f" $corner [expr {$die_height_um - $corner}]]

# East: one slot per carrier, carrier 0 at the top
set carriers 8
set slot [expr {($die_height_um - 2 * $corner) / $carriers}]
for {set carrier 0} {$carrier < $carriers} {incr carrier} {
  set top [expr {$die_height_um - $corner - $carrier * $slot}]
  pin_region [port_names "^car${carrier}_"] [format "right:%.2f-%.2f" [expr {$top - $slot}] $top]
}

# South: clocks and core reset in the middle, the APB domain east of the banks
set middle [expr {$die_width_um / 2}]
pin_region [port_names {^(clk|rst_n|scan_en)$}] [format "bottom:%.2f-%.2f" [expr {$middle - 4}] [expr {$middle + 4}]]
pin_region [concat [port_names {^(pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)}] \
  [port_names {^scan_(in|out)\[15\]$}]] \
  [format "bottom:%.2f-%.2f" [expr {$bank_east_um + 2}] [expr {$die_width_um - $corner}]]

# South: core scan chains 0 to 14, one strip each
set strip [expr {$core_width_um / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
  set x1 [expr {$core_llx_um + $chain * $strip}]
  pin_region [port_names "^scan_(in|out)\\\[$chain\\\]\$"] [format "bottom:%.2f-%.2f" $x1 [expr {$x1 + $strip}]]
}

foreach bterm [$block getBTerms] {
  if {![dict exists $pins_assigned [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
    error "port [$bterm getName] has no edge"
  }
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance $corner
