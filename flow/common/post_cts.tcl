# After the clock tree: SRAM clock gates back on the tree, then timing repair against it

# Leaf nets of the register tree, found from each SRAM's clock net through buffers and
# inverters only, so that no gated branch or inverted net is taken.
proc register_leaves {root} {
  set leaves {}
  set visited {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin is_register_clock]} {
        if {!$inverted} {
          dict set leaves [$net getName] $net
        }
        continue
      }
      set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
      if {$cell eq ""} {
        continue
      }
      set flip [get_property $cell is_inverter]
      if {!$flip && ![get_property $cell is_buffer]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return [dict values $leaves]
}

# A level whose SRAMs stay on the tree from the start (no PRE_CTS_TCL) has none to join.
if {![info exists ::sram_clock_pins]} {
  set ::sram_clock_pins {}
}

# Each SRAM's clock gate is driven from the net that feeds the nearest leaf buffer, so
# that the gate takes the place of a leaf buffer and the SRAM pin keeps the registers'
# insertion delay. Joined to a leaf net directly, the gate (6 fF) and its pin would come
# one buffer late. SRAM_CLOCK_TAP_LEVEL counts the buffers to go up from the leaf: the
# gate is slower than a leaf buffer, so a level where that put the SRAM pin last taps
# one buffer higher. The gate stands just outside the halo, in front of the pin, at
# SRAM_CLOCK_GATE: at the weakest size it gave some 330 ps of slew into the 25 fF pin
# at SS, against the 80 ps limit.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu [expr {$::env(SRAM_HALO) + 0.5}]]
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
foreach entry $::sram_clock_pins {
  lassign $entry clock name iterm
  set gate [$clock getInst]
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [register_leaves [$block findNet $name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"
      || ![get_property [get_lib_cells -of_objects [get_cells [[$driver getInst] getName]]] is_buffer]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $driver
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $name for [$inst getName]"
  }
  set tap $best
  for {set level 0} {$level < $::env(SRAM_CLOCK_TAP_LEVEL)} {incr level} {
    foreach input [[$tap getInst] getITerms] {
      if {[$input isInputSignal]} {
        set feed [$input getNet]
      }
    }
    set tap [$feed getFirstOutput]
    if {$tap eq "NULL" || ![[[$tap getInst] getMaster] isCore]} {
      break
    }
  }
  $clock connect $feed
  $gate swapMaster $master

  set macro [$inst getBBox]
  if {$x > ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMax] + $halo}]
  } else {
    set x [expr {[$macro xMin] - $halo - [$master getWidth]}]
  }
  $gate setPlacementStatus PLACED
  $gate setLocation $x [expr {$y - [$master getHeight] / 2}]
  puts "[$inst getName] clock from [$feed getName] through [$gate getName], a [$master getName]"
}
detailed_placement

# Port budgets count from the mean clock arrival of the built tree, so the constraints
# are read again before the repair.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HES_FLOW_DIR)/common/constraints.sdc
report_clock_latency -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
