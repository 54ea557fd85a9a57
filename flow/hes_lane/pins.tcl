# Lane pins

source $::env(HES_FLOW_DIR)/common/bus_pins.tcl

# policy bus on the south edge, fixed so that it lines up with the policy's pins
place_bus_pins "" south 0

# The table bus, clock, reset and scan enter on the south edge between the request and
# response pins, so the top reaches every lane copy from its policy channel.
set request_bits 0
foreach port $::request_ports {
  incr request_bits [llength [port_bits $port]]
}
set request_end [expr {$::env(REQUEST_PIN_X) + $request_bits * $::env(BUS_PIN_PITCH)}]
set_io_pin_constraint -region "bottom:[expr {$request_end + 0.5}]-[expr {$::env(RESPONSE_PIN_X) - 0.4}]" \
  -pin_names [get_ports {tbl_* clk rst_n scan_*}]

# descriptors on the west edge, below the template SRAM
set sram_bottom [expr {$::env(LANE_HEIGHT) - 84.0 - $::env(SRAM_HALO)}]
set_io_pin_constraint -region "left:1-[expr {$sram_bottom - 1}]" \
  -pin_names [get_ports {desc_*}]

# rewrites on the east edge
set_io_pin_constraint -region "right:*" -pin_names [get_ports {rw_*}]
