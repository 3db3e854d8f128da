# Final database with one fault of each kind at the pin corridors: a new port
# with a short pin and no side obstructions, a wire of a new net beyond the
# end of one pin, an obstruction in another pin's corridor and a wide supply
# strap by the north edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

proc first_pin {layer edge_x} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box xMin] == $edge_x} {
          return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  error "no pin on [$layer getName] at x $edge_x"
}

# Short pin on the west edge, in the corner that the pin placer keeps clear
set net [odb::dbNet_create $block corridor_short_pin]
set bterm [odb::dbBTerm_create $net corridor_short_pin]
$bterm setIoType INPUT
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $m4 0 1500 84 1524
$bpin setPlacementStatus FIRM

# Wire of a new net on the track of a west pin, from just past its end
lassign [first_pin $m4 0] x1 y1 x2 y2
set y [expr {($y1 + $y2) / 2}]
set net [odb::dbNet_create $block corridor_intruder]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m4 ROUTED
$encoder addPoint [expr {$x2 + 30}] $y
$encoder addPoint [expr {$x2 + 600}] $y
$encoder end

# Obstruction at the end of an M6 pin
lassign [first_pin $m6 0] x1 y1 x2 y2
odb::dbObstruction_create $block $m6 $x2 $y1 [expr {$x2 + 20}] $y2

# Wide VDD strap on M5 by the north edge
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set top [[$block getDieArea] yMax]
odb::dbSBox_create $swire $m5 [expr {20 * $dbu}] [expr {$top - 2 * $dbu}] [expr {20 * $dbu + 120}] [expr {$top - 10}] STRIPE
