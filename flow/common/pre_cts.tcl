# Before the clock tree: every clock gate at the root of its own group

# The tree builder takes each gate's clock pin as a sink of the tree above it and builds
# a tree of its own below the gate, from where the gate stands. A gate left where global
# placement put it, near its enable logic, made that tree begin with a long wire to its
# registers. So each gate moves to its loads first, and the tree below it is built for
# them alone.
#
# A gate that clocks one SRAM macro becomes SRAM_CLOCK_GATE and stands just outside the
# halo, in front of the clock pin. The weakest gate gave some 330 ps of slew into the
# 25 fF pin at SS against the 80 ps limit, and in the policy the tree builder then put a
# buffer of its own behind each ICGx1. Every other gate keeps its size and goes to the
# middle of its loads. Spare gates, fixed before placement, stay as they are.
set block [ord::get_db_block]
set sram_gate [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
set halo [ord::microns_to_dbu [expr {$::env(SRAM_HALO) + 0.5}]]
set moved 0
set sized 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]] || [$gate isFixed] || [$gate isDoNotTouch]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }

  # SRAM gate, beside the macro's clock pin
  set macro [[lindex $loads 0] getInst]
  if {[[$macro getMaster] isBlock]} {
    if {[llength $loads] != 1} {
      error "[$gate getName] clocks [$macro getName] and [expr {[llength $loads] - 1}] other pins"
    }
    set box [[lindex $loads 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$macro getBBox]
    if {([$box xMin] + [$box xMax]) / 2 > ([$outline xMin] + [$outline xMax]) / 2} {
      set x [expr {[$outline xMax] + $halo}]
    } else {
      set x [expr {[$outline xMin] - $halo - [$sram_gate getWidth]}]
    }
    $gate swapMaster $sram_gate
    $gate setLocation $x [expr {$y - [$sram_gate getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr sized
    continue
  }

  # any other gate, at the middle of its loads
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  $gate setLocation [expr {$x / $count - [$master getWidth] / 2}] \
    [expr {$y / $count - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  incr moved
}
puts "clock gates beside their SRAM at $::env(SRAM_CLOCK_GATE): $sized, moved to their loads: $moved"
detailed_placement
