# Before the clock tree: clock gates of the top at a stronger drive, then at their loads,
# and the trunk of clk

# Each gate of the top drives the root of its own branch. At the weakest size the gates of
# the staging words gave up to 93 ps of slew there at SS, against the 80 ps limit, while
# they stood some way off their registers. The function is unchanged. Spare gates keep
# their size.
set stronger ICGx3_ASAP7_75t_R
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr count
  }
}
puts "clock gates resized to $stronger: $count"

source $::env(HES_FLOW_DIR)/common/pre_cts.tcl

# Trunk of clk, north and south of the policy band
#
# The tree builder starts a tree at the middle of its sinks. For clk that lies inside the
# policy band, and its first branch stood in the 5.7 um strip west of the policy: every
# sink north of the band was reached through that strip, some 250 um round from the clock
# pin, and the trunk to the partitions' pins came out at 248 to 259 ps derated, over its
# 241.5 ps. So the sinks are split at the middle of the die, and the tree builder builds
# a tree below a buffer of each half in the middle column: the north half's at the mean
# height of its sinks, the south half's in the channel south of the band. The south one
# is fed from a buffer at the band's north edge, so that the wire across the band, where
# no cell can stand, is no longer than the band, and the tree builder's own root between
# the two halves stands north of the band. With the two half buffers alone on clk, that
# root stood at the band's edge, and the port's outside driver gave the 105 um wire to it
# 82.9 ps of slew at SS, over the 80 ps limit. The buffers are fixed in place, so that the
# tree builder keeps them where they are.
set block [ord::get_db_block]
set die [$block getDieArea]
set split [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < $split && [$box yMax] > $split} {
    set band $box
  }
}
set middle [expr {$::env(WEST_CHANNEL) + $::env(LANE_WIDTH) + $::env(MIDDLE_CHANNEL) / 2}]
set channel [expr {$::env(POLICY_CHANNEL) / 2}]

proc trunk_buffer {arguments name x y} {
  set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) {*}$arguments -location [list $x $y] \
    -buffer_name clk_$name -net_name clk_$name]
  return [[ord::get_db_block] findInst [get_name $buffer]]
}

set groups {north {} south {}}
set heights {north 0 south 0}
foreach iterm [[$block findNet clk] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set half [expr {$y > $split ? "north" : "south"}]
  dict lappend groups $half "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict incr heights $half $y
}
set north [trunk_buffer [list -load_pins [dict get $groups north]] north $middle \
  [ord::dbu_to_microns [expr {[dict get $heights north] / [llength [dict get $groups north]]}]]]
set south [trunk_buffer [list -load_pins [dict get $groups south]] south $middle \
  [expr {[ord::dbu_to_microns [$band yMin]] - $channel}]]
set crossing [trunk_buffer [list -load_pins [list "[$south getName]/A"]] crossing $middle \
  [expr {[ord::dbu_to_microns [$band yMax]] + $channel}]]
detailed_placement
foreach inst [list $north $crossing $south] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts "clk trunk [$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}
puts "clk sinks north of the middle of the die: [llength [dict get $groups north]],\
  south of it: [llength [dict get $groups south]]"
