# Regions of the top's own registers, rows of the policy channels and the south edge

source $::env(HES_FLOW_DIR)/common/plan.tcl

set block [ord::get_db_block]
set lane_width $::plan(lane_width)
set lane_height $::plan(lane_height)
set north_y [lindex $::plan(u_lane0) 1]
set middle_x [expr {$::plan(west_channel) + $lane_width}]
set east_x [expr {$middle_x + $::plan(middle_channel) + $lane_width}]

# Register regions, one for each column beside a lane row: the outer half of the west and
# east columns, and the central part of the middle ones. The placer keeps every cell that
# is not a member out of a region, so the rest of each column is left to the gates, which
# synthesis left without a module name, and to the buffers that repair adds. The table
# port sits in the north middle column, under the AHB pins, and takes two thirds of its
# width for its 1,400 registers. The south middle column holds the stations of the two
# lanes that face it: lane 3's intake and lane 2's output. The stations of the south lanes'
# table bus and reset stand near each lane's table pins: lane 2's in the south-west
# region, lane 3's in the south middle one.
set west_box [list 0 [expr {$::plan(west_channel) / 2}]]
set port_box [list [expr {$middle_x + $::plan(middle_channel) / 6}] \
  [expr {$middle_x + 5 * $::plan(middle_channel) / 6}]]
set middle_box [list [expr {$middle_x + $::plan(middle_channel) / 4}] \
  [expr {$middle_x + 3 * $::plan(middle_channel) / 4}]]
set east_box [list [expr {($east_x + $::plan(die_width)) / 2}] $::plan(die_width)]
set north_rows [list $north_y [expr {$north_y + $lane_height}]]
set south_rows [list 0 $lane_height]

# name, columns, rows and the instances whose registers it holds
set regions [list \
  intake_north $west_box $north_rows {u_intake0 u_intake1} \
  table_port $port_box $north_rows \
    {u_ahb_port u_table_controller u_fabric_reset_sync u_core_reset_sync} \
  output_north $east_box $north_rows {u_output0 u_output1} \
  intake_south $west_box $south_rows {u_intake2 u_south_station2} \
  stations_south $middle_box $south_rows {u_intake3 u_output2 u_south_station3} \
  output_south $east_box $south_rows {u_output3}]

foreach {name columns rows owners} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value [list [lindex $columns 0] [lindex $rows 0] [lindex $columns 1] \
    [lindex $rows 1]] {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set prefix [lindex [split [$inst getName] .] 0]
    if {$prefix in $owners && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count registers of $owners"
}

# The lane to policy buses cross the policy channels as straight M5 wires. Cells placed
# under them would leave the router no room to reach their pins, so the rows are cut under
# the spans of the request and response pins. The rest of each channel keeps its rows.
proc cut_rows_under {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set west [expr {($x1 - $x) / $step}]
    set east [expr {([$box xMax] - $x2) / $step}]
    set east_x [expr {[$box xMax] - $east * $step}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west $step
    }
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient $direction $east $step
    }
  }
}

set policy [[$block findInst u_policy] getBBox]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach pattern {req_* resp_*} {
    set low inf
    set high -inf
    foreach iterm [[$block findInst $lane] getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
        set edge [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {$edge > [$policy yMax]} {
      cut_rows_under $block $low [$policy yMax] $high $edge
    } else {
      cut_rows_under $block $low $edge $high [$policy yMin]
    }
    puts "rows cut under $lane $pattern: [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um"
  }
}

# The rows on the south edge are removed. Their rail would lie on the die edge, and the
# grid's via stacks down to it, with the M7 strap ends around them, 27 nm below the die.
set die_bottom [[$block getDieArea] yMin]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $die_bottom} {
    puts "row [$row getName] on the south edge removed"
    odb::dbRow_destroy $row
  }
}
