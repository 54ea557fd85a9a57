# Policy pins

source $::env(HES_FLOW_DIR)/common/plan.tcl
source $::env(HES_FLOW_DIR)/common/bus_pins.tcl

# Each lane's bus lies exactly under or over that lane's own pins: lanes 0 and 1 on the
# north edge, the mirrored lanes 2 and 3 on the south edge at the same x.
set policy_x [lindex $::plan(u_policy) 0]
foreach {lane edge} {0 north 1 north 2 south 3 south} {
  place_bus_pins $lane $edge [expr {[lindex $::plan(u_lane$lane) 0] - $policy_x}]
}

# Table bus, clock and reset where the middle channel meets the north edge, in the gap
# between lane 0's responses and lane 1's requests
set gap_start [expr {[lindex $::plan(u_lane0) 0] + $::plan(lane_width) - $policy_x}]
set gap_end [expr {[lindex $::plan(u_lane1) 0] + $::plan(request_pin_x) - $policy_x}]
set_io_pin_constraint -region "top:[expr {$gap_start + 0.1}]-[expr {$gap_end - 0.2}]" \
  -pin_names [get_ports {tbl_* clk rst_n}]

# That gap has no room for scan as well, so scan enters where the middle channel meets
# the south edge. It shifts at 100 MHz, and the longer way costs nothing.
set_io_pin_constraint -region "bottom:[expr {$gap_start + 0.1}]-[expr {$gap_end - 0.2}]" \
  -pin_names [get_ports {scan_*}]
