# Supply pins on the straps that the next level joins

# The grid makes a pin of every grid shape that ends on the die edge: strap ends and the
# M1 and M2 rail ends, slivers of 18 to 40 nm that no wire above reaches. We remove them
# and make each strap of SUPPLY_PIN_LAYER a pin instead: the M9 straps at the top, where
# the chip's bumps land, and the straps that the top's grid joins in a partition (M5 in
# the lane, M6 in the policy). This is done after routing, since pins made by the grid
# moved the top's placement. It changes no wire, only which wires are pins.
set layer [[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)]
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }

  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    error "no $::env(SUPPLY_PIN_LAYER) strap of $name to make a pin of"
  }
  puts "supply pins: $count $::env(SUPPLY_PIN_LAYER) straps of $name"
}
