# Placement procedures for the fakeram macros, whose pins lie on one long edge on M4

# Places an SRAM with its lower-left corner at x y (um), then moves it by less than a track,
# into the core, so that its pins sit on the M4 tracks of the block, and fixes it.
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact

  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set shift [expr {($centre - $origin) % $step}]
      break
    }
  }
  set core [$block getCoreArea]
  if {[[$inst getBBox] yMin] - $shift < [$core yMin]} {
    set shift [expr {$shift - $step}]
  }
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $shift}]
  $inst setPlacementStatus FIRM
}

# Side of the SRAM that carries its pins, west or east
proc sram_pin_side {inst} {
  if {[$inst getOrient] in {R0 MX}} {
    return west
  }
  return east
}

# Keeps a band of HOLD_BAND beyond the halo on the pin side free in global placement. The
# band is left to the hold buffers of the SRAM inputs, about five an input.
proc hold_band {inst} {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
  set width [ord::microns_to_dbu $::env(HOLD_BAND)]
  if {[sram_pin_side $inst] eq "east"} {
    set x1 [expr {[$box xMax] + $halo}]
  } else {
    set x1 [expr {[$box xMin] - $halo - $width}]
  }
  set band [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] \
    [expr {$x1 + $width}] [$box yMax]]
  $band setSoft
}

# Instances of one master, sorted by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
