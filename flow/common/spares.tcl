# Spare cell groups, placed and fixed before the design is placed

# Every group holds the base mix, and the extras in turn until the level's share of its
# synthesized cells is reached. Kinds are named by the last part of the instance name.
set spare_mix {
  inv INVx1 inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  aoi21 AOI21x1 oai21 OAI21x1 oai22 OAI22x1 ao21 AO21x1 oa21 OA21x2 xor2 XOR2x2
  xnor2 XNOR2x2 dff DFFHQNx1 dffr DFFASRHQNx1 dffr DFFASRHQNx1 icg ICGx1
}
set spare_extras {inv INVx1 nand2 NAND2x1 nor2 NOR2x1 dff DFFHQNx1 buf BUFx2 and2 AND2x2}
set spare_vt _ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Blocked spans of every row: macros, taps and blockages
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
    [lindex [$row getOrigin] 0]]
}
set rows [lsort -integer -index 0 $rows]

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set free {}
foreach row $rows {
  lassign $row y1 y2 x1 x2
  set spans [list [list $x1 $x2]]
  foreach obstacle $obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2
    if {$oy2 <= $y1 || $oy1 >= $y2 || $ox2 <= $x1 || $ox1 >= $x2} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$ox2 <= $a || $ox1 >= $b} {
        lappend cut $span
        continue
      }
      if {$ox1 > $a} { lappend cut [list $a $ox1] }
      if {$ox2 < $b} { lappend cut [list $ox2 $b] }
    }
    set spans $cut
  }
  lappend free $spans
}

# Nearest free spot of a cell to a point, and the spot taken. Spots are on the site grid.
proc spare_spot {x y width} {
  upvar rows rows free free site_width site_width
  set best {}
  set best_cost {}
  set index 0
  foreach row $rows spans $free {
    lassign $row y1 y2 - - orient origin
    set dy [expr {abs(($y1 + $y2) / 2 - $y)}]
    if {$best_cost ne "" && $dy >= $best_cost} {
      incr index
      continue
    }
    set span_index 0
    foreach span $spans {
      lassign $span a b
      set a [expr {$origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$b - $a >= $width} {
        set left [expr {$x - $width / 2}]
        set left [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
        set left [expr {min(max($left, $a), $b - $width)}]
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $index $span_index $left $y1 $orient]
        }
      }
      incr span_index
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no room for a cell of width $width near $x $y"
  }
  lassign $best index span_index left
  set spans [lindex $free $index]
  lassign [lindex $spans $span_index] a b
  set parts {}
  if {$left > $a} { lappend parts [list $a $left] }
  if {$left + $width < $b} { lappend parts [list [expr {$left + $width}] $b] }
  lset free $index [lreplace $spans $span_index $span_index {*}$parts]
  return $best
}

# Free row area of a box: its length and centroid
proc spare_centroid {x1 y1 x2 y2} {
  upvar rows rows free free
  set length 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach row $rows spans $free {
    lassign $row ry1 ry2
    if {$ry1 < $y1 || $ry2 > $y2} {
      continue
    }
    foreach span $spans {
      set a [expr {max([lindex $span 0], $x1)}]
      set b [expr {min([lindex $span 1], $x2)}]
      if {$b > $a} {
        set length [expr {$length + $b - $a}]
        set sum_x [expr {$sum_x + ($b - $a) * ($a + $b) / 2.0}]
        set sum_y [expr {$sum_y + ($b - $a) * ($ry1 + $ry2) / 2.0}]
      }
    }
  }
  if {$length == 0} {
    return [list 0 0 0]
  }
  return [list $length [expr {int($sum_x / $length)}] [expr {int($sum_y / $length)}]]
}

# Group centres. At the top, each register region gets groups about SPARE_PITCH apart
# along it. In a partition, every cell of a grid of about SPARE_PITCH gets a group at
# the centroid of its free rows, unless rows cover less than a twentieth of it.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set parts [expr {max(1, int(round(double(max($width, $height)) / $pitch)))}]
    for {set i 0} {$i < $parts} {incr i} {
      if {$height >= $width} {
        lappend boxes [list [$box xMin] [expr {[$box yMin] + $i * $height / $parts}] \
          [$box xMax] [expr {[$box yMin] + ($i + 1) * $height / $parts}]]
      } else {
        lappend boxes [list [expr {[$box xMin] + $i * $width / $parts}] [$box yMin] \
          [expr {[$box xMin] + ($i + 1) * $width / $parts}] [$box yMax]]
      }
    }
  }
}
if {$boxes eq ""} {
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {max(1, int(ceil(double($width) / $pitch)))}]
  set lines [expr {max(1, int(ceil(double($height) / $pitch)))}]
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend boxes [list [expr {[$core xMin] + $i * $width / $columns}] \
        [expr {[$core yMin] + $j * $height / $lines}] \
        [expr {[$core xMin] + ($i + 1) * $width / $columns}] \
        [expr {[$core yMin] + ($j + 1) * $height / $lines}]]
    }
  }
}
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set centres {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  lassign [spare_centroid $x1 $y1 $x2 $y2] length x y
  if {$length * $row_height * 20 >= double($x2 - $x1) * ($y2 - $y1)} {
    lappend centres [list $x $y]
  }
}

# cells per group from the level's share of its synthesized cells
set logic 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    incr logic
  }
}
set wanted [expr {int(ceil($logic * $::env(SPARE_SHARE) / 100.0 / [llength $centres]))}]
set mix $spare_mix
set extra 0
while {[llength $mix] / 2 < $wanted} {
  lappend mix {*}[lrange $spare_extras [expr {2 * ($extra % ([llength $spare_extras] / 2))}] \
    [expr {2 * ($extra % ([llength $spare_extras] / 2)) + 1}]]
  incr extra
}

# Inputs go to the group's tie-low cell, and the flops' set and reset to its tie-high cell.
# The flops' clock pins are tied low too, so that the spares put no load on the tree and
# the tree builder sees no sink. A change that uses a flop moves its clock pin to the
# nearest leaf net of the tree.
proc spare_place {name master_name x y} {
  upvar block block db db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lassign [uplevel 1 [list spare_spot $x $y [$master getWidth]]] - - left bottom orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus LOCKED
  return $inst
}

# One group at a point, named by its prefix. Returns the centre of the group's box, which
# is where the floorplan check measures from.
proc spare_group {prefix x y} {
  upvar block block mix mix spare_vt spare_vt count count
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set tie_low [uplevel 1 [list spare_place ${prefix}_tielo TIELOx1$spare_vt $x $y]]
  set tie_high [uplevel 1 [list spare_place ${prefix}_tiehi TIEHIx1$spare_vt $x $y]]
  [$tie_low findITerm L] connect $low
  [$tie_high findITerm H] connect $high
  set members [list $tie_low $tie_high]
  set index 0
  foreach {kind master_name} $mix {
    set inst [uplevel 1 [list spare_place ${prefix}_${kind}_$index $master_name$spare_vt $x $y]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {SETN RESETN}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend members $inst
    incr index
    incr count
  }

  # kept out of repair, resizing and buffer removal, and the box around them
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach inst $members {
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts "spares: group $prefix at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

set group 0
set count 0
set placed {}
foreach centre $centres {
  lassign $centre x y
  lappend placed {*}[spare_group [format spare_g%02d $group] $x $y]
  incr group
}

# At the top, the regions' groups reach the registers but not the policy band's side
# columns, the channels around it or the outer part of the east columns, where repair puts
# its repeaters. Groups are added there until every free row site is within SPARE_REACH of
# a group. The sites are sampled on every fourth row, 40 sites apart.
if {[llength [$block getRegions]] > 0} {
  set micron [ord::microns_to_dbu 1]
  set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
  set reach_squared [expr {$reach * $reach}]
  set out_of_reach {}
  set sites {}
  set first_row [lindex $rows 0 0]
  foreach row $rows spans $free {
    lassign $row y1 y2
    if {($y1 - $first_row) / $row_height % 4 != 0} {
      continue
    }
    foreach span $spans {
      for {set x [expr {[lindex $span 0] + 20 * $site_width}]} {$x < [lindex $span 1]} \
        {incr x [expr {40 * $site_width}]} {
        lappend sites $x [expr {($y1 + $y2) / 2}]
      }
    }
  }
  foreach {x y} $sites {
    set reached 0
    foreach {group_x group_y} $placed {
      if {($x - $group_x) ** 2 + ($y - $group_y) ** 2 <= $reach_squared} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend out_of_reach $x $y
    }
  }

  # The site out of reach farthest from the core's centre is taken first. Its group goes
  # to the site within reach of it that reaches the most sites still out of reach, with
  # each micron to the nearest group counted as one site more. Without that term a new
  # group crowds the last one and leaves slivers that each need a group of their own.
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set added 0
  while {$out_of_reach ne ""} {
    set farthest -1
    foreach {x y} $out_of_reach {
      set distance [expr {($x - $middle_x) ** 2 + ($y - $middle_y) ** 2}]
      if {$distance > $farthest} {
        set farthest $distance
        set target_x $x
        set target_y $y
      }
    }
    set nearby {}
    foreach {x y} $out_of_reach {
      if {($x - $target_x) ** 2 + ($y - $target_y) ** 2 <= 4 * $reach_squared} {
        lappend nearby $x $y
      }
    }
    set best_score -1
    foreach {site_x site_y} $sites {
      if {($site_x - $target_x) ** 2 + ($site_y - $target_y) ** 2 > $reach_squared} {
        continue
      }
      set score 0
      foreach {x y} $nearby {
        if {($x - $site_x) ** 2 + ($y - $site_y) ** 2 <= $reach_squared} {
          incr score
        }
      }
      set nearest inf
      foreach {group_x group_y} $placed {
        set nearest [expr {min($nearest, hypot($site_x - $group_x, $site_y - $group_y))}]
      }
      set score [expr {$score + $nearest / $micron}]
      if {$score > $best_score} {
        set best_score $score
        set best [list $site_x $site_y]
      }
    }
    lassign [spare_group [format spare_g%02d $group] {*}$best] group_x group_y
    lappend placed $group_x $group_y
    incr group
    incr added
    if {($target_x - $group_x) ** 2 + ($target_y - $group_y) ** 2 > $reach_squared} {
      error "spares: no group within reach of [ord::dbu_to_microns $target_x]\
        [ord::dbu_to_microns $target_y]"
    }
    set left {}
    foreach {x y} $out_of_reach {
      if {($x - $group_x) ** 2 + ($y - $group_y) ** 2 > $reach_squared} {
        lappend left $x $y
      }
    }
    set out_of_reach $left
  }
  puts "spares: $added groups added to reach every free row site within $::env(SPARE_REACH) um"
}
puts "spares: $count cells in $group groups of [expr {[llength $mix] / 2}], for $logic cells of the netlist"
