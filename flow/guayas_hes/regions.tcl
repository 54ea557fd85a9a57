# Regions of the top's own logic: stations beside the lane rows, the table port in the
# north channel

source $::env(HES_FLOW_DIR)/common/plan.tcl

set block [ord::get_db_block]
set halo $::plan(sram_halo)
set lane_height $::plan(lane_height)
set north_y [lindex $::plan(u_lane0) 1]
set east_x [expr {$::plan(die_width) - $::plan(east_channel)}]
set channel_top [expr {$north_y + $lane_height + $halo}]

# name, box {x1 y1 x2 y2} in um, and the instances whose cells it holds
set regions [list \
  west_north [list 0 $north_y [expr {$::plan(west_channel) - $halo}] [expr {$north_y + $lane_height}]] \
    {u_intake0 u_intake1} \
  west_south [list 0 0 [expr {$::plan(west_channel) - $halo}] $lane_height] \
    {u_intake2 u_intake3} \
  east_north [list [expr {$east_x + $halo}] $north_y $::plan(die_width) [expr {$north_y + $lane_height}]] \
    {u_output0 u_output1} \
  east_south [list [expr {$east_x + $halo}] 0 $::plan(die_width) $lane_height] \
    {u_output2 u_output3} \
  north [list 0 $channel_top $::plan(die_width) $::plan(die_height)] \
    {u_ahb_port u_table_controller u_core_reset_sync u_fabric_reset_sync}]

# The stations' registers and named gates are held in their channel. Their other gates,
# which synthesis left without a module name, follow them by wire length.
foreach {name box owners} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set prefix [lindex [split [$inst getName] .] 0]
    if {$prefix in $owners} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count instances of $owners"
}
