# Die and partition origins derived from the outline numbers of common.mk

foreach name {LANE_WIDTH LANE_HEIGHT POLICY_WIDTH POLICY_HEIGHT WEST_CHANNEL MIDDLE_CHANNEL
  EAST_CHANNEL NORTH_CHANNEL POLICY_CHANNEL SRAM_HALO HOLD_BAND REQUEST_PIN_X RESPONSE_PIN_X
  BUS_PIN_PITCH} {
  set ::plan([string tolower $name]) $::env($name)
}

set ::plan(die_width) [expr {$::plan(west_channel) + 2 * $::plan(lane_width) \
  + $::plan(middle_channel) + $::plan(east_channel)}]
set ::plan(die_height) [expr {$::plan(north_channel) + 2 * $::plan(lane_height) \
  + 2 * $::plan(policy_channel) + $::plan(policy_height)}]

# lower-left corners at the top; lanes 2 and 3 are mirrored about the x axis
set west_x $::plan(west_channel)
set east_x [expr {$west_x + $::plan(lane_width) + $::plan(middle_channel)}]
set south_y 0.0
set policy_y [expr {$::plan(lane_height) + $::plan(policy_channel)}]
set north_y [expr {$policy_y + $::plan(policy_height) + $::plan(policy_channel)}]
set ::plan(u_lane0) [list $west_x $north_y R0]
set ::plan(u_lane1) [list $east_x $north_y R0]
set ::plan(u_lane2) [list $west_x $south_y MX]
set ::plan(u_lane3) [list $east_x $south_y MX]

# The policy is centred on a multiple of the M5 pitch, so its pins stay on the top's tracks.
set policy_x [expr {0.048 * round(($::plan(die_width) - $::plan(policy_width)) / 2 / 0.048)}]
set ::plan(u_policy) [list $policy_x $policy_y R0]
