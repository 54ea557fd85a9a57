# Regions of the top's own registers and the rows of the policy channels

source $::env(HES_FLOW_DIR)/common/plan.tcl

set block [ord::get_db_block]
set halo $::plan(sram_halo)
set lane_height $::plan(lane_height)
set north_y [lindex $::plan(u_lane0) 1]
set channel_top [expr {$north_y + $lane_height + $halo}]
set west_edge [expr {$::plan(west_channel) / 2}]
set east_edge [expr {$::plan(die_width) - $::plan(east_channel) / 2}]
set north_edge [expr {$channel_top + ($::plan(die_height) - $channel_top) / 3}]

# name, box {x1 y1 x2 y2} in um, and the instances whose registers it holds
set regions [list \
  west_north [list 0 $north_y $west_edge [expr {$north_y + $lane_height}]] {u_intake0 u_intake1} \
  west_south [list 0 0 $west_edge $lane_height] {u_intake2 u_intake3} \
  east_north [list $east_edge $north_y $::plan(die_width) [expr {$north_y + $lane_height}]] \
    {u_output0 u_output1} \
  east_south [list $east_edge 0 $::plan(die_width) $lane_height] {u_output2 u_output3} \
  north [list 0 $north_edge $::plan(die_width) $::plan(die_height)] \
    {u_ahb_port u_table_controller u_core_reset_sync u_fabric_reset_sync}]

# The stations' registers are held in the outer part of their channel. The placer keeps
# every cell that is not a member out of a region, so the inner part is left to their
# gates, which synthesis left without a module name, and to the buffers that repair adds.
foreach {name box owners} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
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
