# Supply pins on the M9 straps, where the chip's bumps land

# The grid's pins stay off until after routing: made at the grid stage, they moved the
# placement. They change no wire here, only which wires are pins.
set layer [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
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
    error "no M9 strap of $name to make a pin of"
  }
  puts "supply pins: $count M9 straps of $name"
}
