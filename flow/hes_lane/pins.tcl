# Lane pins

source $::env(HES_FLOW_DIR)/common/bus_pins.tcl

# policy bus on the south edge, fixed so that it lines up with the policy's pins
place_bus_pins "" south 0

# The table bus, clock, reset and scan enter at the middle of the south edge, between the
# request and response pins. The top's trunks along the policy channel then reach every
# lane copy at the same distance.
set centre [expr {$::env(LANE_WIDTH) / 2}]
set_io_pin_constraint -region "bottom:[expr {$centre - 8}]-[expr {$centre + 8}]" \
  -pin_names [get_ports {tbl_* clk rst_n scan_*}]

# descriptors on the west edge, below the template SRAM
set sram_bottom [expr {$::env(LANE_HEIGHT) - 84.0 - $::env(SRAM_HALO)}]
set_io_pin_constraint -region "left:1-[expr {$sram_bottom - 1}]" \
  -pin_names [get_ports {desc_*}]

# rewrites on the east edge
set_io_pin_constraint -region "right:*" -pin_names [get_ports {rw_*}]
