# List and header banks of the policy

source $::env(HES_FLOW_DIR)/common/sram.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_top [ord::dbu_to_microns [$core yMax]]

# List banks: one row along the north edge, pair p in the p-th quarter of the width. The
# even bank sits at the west end of its quarter facing east and the odd bank at the east
# end facing west, so each pair shares the channel between them, and neighbouring pairs
# stand back to back. Read data leaves at the south end, towards the response registers.
set list_banks [instances_of fakeram_256x128]
if {[llength $list_banks] != 8} {
  error "expected eight fakeram_256x128 in hes_policy, found [llength $list_banks]"
}
set pair_width [expr {$core_width / 4}]
foreach inst $list_banks {
  if {![regexp {(\d+)\D*(even|odd)} [$inst getName] -> pair side]} {
    error "cannot tell the pair and side of [$inst getName]"
  }
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set y [expr {$core_top - [ord::dbu_to_microns [$master getHeight]]}]
  if {$side eq "even"} {
    place_sram $inst [expr {$core_x + $pair * $pair_width}] $y MY
  } else {
    place_sram $inst [expr {$core_x + ($pair + 1) * $pair_width - $width}] $y R0
  }
  hold_band $inst
}

# Header banks: along the south edge, banks 0 and 3 at the corners and banks 1 and 2 back
# to back in the middle, each facing the arbiter and ECC logic between them. Turned so
# that the read data leaves at the north end, towards the list arbiters.
set header_banks [instances_of fakeram_256x64]
if {[llength $header_banks] != 4} {
  error "expected four fakeram_256x64 in hes_policy, found [llength $header_banks]"
}
set middle [expr {$core_x + $core_width / 2}]
foreach inst $header_banks {
  if {![regexp {(\d+)} [$inst getName] -> bank]} {
    error "cannot tell the bank of [$inst getName]"
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  switch $bank {
    0 { place_sram $inst $core_x $core_y R180 }
    1 { place_sram $inst [expr {$middle - $width}] $core_y MX }
    2 { place_sram $inst $middle $core_y R180 }
    3 { place_sram $inst [expr {$core_x + $core_width - $width}] $core_y MX }
  }
  hold_band $inst
}
