# Byte buffer banks and the ACM table
#
# Banks 0 to 3 sit in a row flush with the north core edge and banks 4 to 7
# flush with the south edge, bank 4 below bank 0, west of the middle of the
# die and east of the ingress. The two macros of a bank face each other across
# a channel that holds the bank's address and read registers and the hold
# buffers of the macro inputs: the first macro (bytes 0 to 7) is mirrored (MY)
# so that its pins, on the left edge of the macro, face east into the channel.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
set site [expr {round($site_width * $dbu)}]

# Macros by query
set bank_macros {}
set acm_macro ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "fakeregfile_128x64" && [regexp {bank\D*(\d+)} $name -> bank]} {
    dict lappend bank_macros $bank $inst
  } elseif {[$master getName] eq "fakeram7_256x32"} {
    set acm_macro $inst
  } else {
    error "macro $name ([$master getName]) has no place in the floorplan"
  }
}
if {[dict size $bank_macros] != 8 || $acm_macro eq ""} {
  error "expected 8 buffer banks and the ACM table, found [dict size $bank_macros] banks"
}

# The first macro of a bank holds bytes 0 to 7: low before high, else by index
proc bank_order {insts} {
  set keyed {}
  foreach inst $insts {
    set key [string map {_low _0 _high _1 _lo _0 _hi _1} [$inst getName]]
    lappend keyed [list $key $inst]
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Macro pins are on M4: put the macro origin where its pins fall on the tracks
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_y0 [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_y0}]
proc pin_offset {master pitch} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        return [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}]
      }
    }
  }
  return 0
}
proc on_track {y master y0 pitch direction} {
  set offset [expr {($y0 - [pin_offset $master $pitch]) % $pitch}]
  set k [expr {($y - $offset) / double($pitch)}]
  set k [expr {$direction eq "down" ? floor($k) : ceil($k)}]
  return [expr {int($k) * $pitch + $offset}]
}
proc on_site {x x0 site} {
  return [expr {$x0 + int(ceil(($x - $x0) / double($site))) * $site}]
}

# Pin edges against the M5 tracks
#
# The router reaches a macro pin on M4 through a via from the M5 track
# nearest it. Where a track crosses the 24 nm pin more than a nanometre in
# from the edge, the via's M4 reaches past the pin's inner end towards the
# macro's wide M4 supply stripes, 48 nm in from the edge, and breaks corner,
# end-of-line and wide-metal spacing along the whole edge. Each macro is put
# on the first site from x at which the track nearest its pin edge lies on
# the edge or up to 6 nm outside it: a via there keeps its M4 within the pin,
# and the next track inward misses the pin.
set m5 [$tech findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_x0 [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_x0}]
proc pin_edge_clear {edge side} {
  set offset [expr {($edge - $::m5_x0) % $::m5_pitch}]
  if {$side eq "east"} {
    return [expr {$offset <= 1 || $offset >= $::m5_pitch - 6}]
  }
  return [expr {$offset <= 6 || $offset >= $::m5_pitch - 1}]
}
proc on_clear_site {x width side} {
  set x [on_site $x $::core_llx $::site]
  for {set step 0} {$step < 64} {incr step} {
    set edge [expr {$side eq "east" ? $x + $width : $x}]
    if {[pin_edge_clear $edge $side]} {
      return $x
    }
    incr x $::site
  }
  error "no site near $x puts the $side pin edge clear of the M5 tracks"
}

# Ingress width
#
# The ingress column holds the input register stage of the 580 west pins and
# the line rotation; its write registers spread east along the bank rows.
set ingress_width 20.0

# Bank rows
set regfile [[lindex [dict get $bank_macros 0] 0] getMaster]
set macro_width [$regfile getWidth]
set macro_height [$regfile getHeight]
set channel [expr {round(9.0 * $dbu)}]

# Back to back, two columns keep 0.1 um between their macros: closer, their
# obstructions break the spacing of M1 to M3.
set column_gap [expr {round(0.1 * $dbu)}]
set north_y [on_track [expr {$core_ury - $macro_height}] $regfile $m4_y0 $m4_pitch down]
set south_y [on_track $core_lly $regfile $m4_y0 $m4_pitch up]
set bank_x [on_site [expr {$core_llx + round($ingress_width * $dbu)}] $core_llx $site]
set bank_x0 $bank_x
set channel_boxes {}
for {set column 0} {$column < 4} {incr column} {
  set west_x [on_clear_site $bank_x $macro_width east]
  set east_x [on_clear_site [expr {$west_x + $macro_width + $channel}] $macro_width west]
  foreach bank [list $column [expr {$column + 4}]] y [list $north_y $south_y] {
    lassign [bank_order [dict get $bank_macros $bank]] first second
    place_macro -macro_name [$first getName] -orientation MY -exact \
      -location [list [expr {$west_x / double($dbu)}] [expr {$y / double($dbu)}]]
    place_macro -macro_name [$second getName] -orientation R0 -exact \
      -location [list [expr {$east_x / double($dbu)}] [expr {$y / double($dbu)}]]
    $first setPlacementStatus FIRM
    $second setPlacementStatus FIRM
    lappend channel_boxes [list [expr {$west_x + $macro_width}] $y $east_x [expr {$y + $macro_height}]]
  }
  set bank_x [expr {$east_x + $macro_width + $column_gap}]
}
set bank_x1 [expr {$east_x + $macro_width}]

# ACM table
#
# In the south-east corner beside the scheduler, flush with the south edge
# and 20 um in from the east edge, so that the port registers of carriers 6
# and 7 keep the strip beside the pins. Its pins face west to the scheduler.
set acm [$acm_macro getMaster]
set acm_x [on_clear_site [expr {$core_urx - round(20.0 * $dbu) - [$acm getWidth]}] [$acm getWidth] west]
set acm_y [on_track $core_lly $acm $m4_y0 $m4_pitch up]
place_macro -macro_name [$acm_macro getName] -orientation R0 -exact \
  -location [list [expr {$acm_x / double($dbu)}] [expr {$acm_y / double($dbu)}]]
$acm_macro setPlacementStatus FIRM

# Channel density
#
# The placer would fill each channel with logic and the 272 wires at its mouth
# would then overflow; a partial blockage keeps room for the bank's own
# registers and hold buffers. It leaves out the channel rows' end taps. The
# legalizer reads a partial blockage as a full one, so placement makes these
# soft once the global placer has used them.
set tap_clearance [expr {round(1.5 * $dbu)}]
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  create_blockage -max_density 50 -region [list \
    [expr {($x1 + $tap_clearance) / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {($x2 - $tap_clearance) / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# Regions for the reports and the floorplan check, in um
set um [expr {1.0 / $dbu}]
set north_bottom [expr {($north_y - round(1.08 * $dbu)) * $um}]
set south_top [expr {($south_y + $macro_height + round(1.08 * $dbu)) * $um}]
set floorplan_regions [list \
  west_ingress [list [expr {$core_llx * $um}] [expr {$core_lly * $um}] [expr {$bank_x0 * $um}] [expr {$core_ury * $um}]] \
  bank_north [list [expr {$bank_x0 * $um}] $north_bottom [expr {$bank_x1 * $um}] [expr {$core_ury * $um}]] \
  middle_band [list [expr {$bank_x0 * $um}] $south_top [expr {$bank_x1 * $um}] $north_bottom] \
  bank_south [list [expr {$bank_x0 * $um}] [expr {$core_lly * $um}] [expr {$bank_x1 * $um}] $south_top] \
  east_engines [list [expr {$bank_x1 * $um}] [expr {$core_lly * $um}] [expr {$core_urx * $um}] [expr {$core_ury * $um}]]]
set index 0
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  lappend floorplan_regions channel_$index [list [expr {$x1 * $um}] [expr {$y1 * $um}] [expr {$x2 * $um}] [expr {$y2 * $um}]]
  incr index
}
