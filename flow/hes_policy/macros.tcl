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

# Header banks: two facing pairs at the ends of the south edge, under list pairs 0 and 3,
# so that the arbiters, ECC, queues and response registers form one region between them.
# Each pair shares the pin channel of the list pair above it. The banks are turned like the
# list banks, with the read data at the south end and the clock and address at the north
# end, nearest the clock pin.
set header_banks [instances_of fakeram_256x64]
if {[llength $header_banks] != 4} {
  error "expected four fakeram_256x64 in hes_policy, found [llength $header_banks]"
}
foreach inst $header_banks {
  if {![regexp {(\d+)} [$inst getName] -> bank]} {
    error "cannot tell the bank of [$inst getName]"
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  switch $bank {
    0 { place_sram $inst $core_x $core_y MY }
    1 { place_sram $inst [expr {$core_x + $pair_width - $width}] $core_y R0 }
    2 { place_sram $inst [expr {$core_x + 3 * $pair_width}] $core_y MY }
    3 { place_sram $inst [expr {$core_x + $core_width - $width}] $core_y R0 }
  }
  hold_band $inst
}

# The strip between list pair 3 and header banks 2 and 3 is kept for routing, because
# about 1,330 nets cross the east end and only M6 runs over the banks on either side.
set east_list [lindex $list_banks 6]
set east_header [lindex $header_banks 2]
set strip_bottom [expr {[[$east_header getBBox] yMax] + [ord::microns_to_dbu $::env(SRAM_HALO)]}]
set strip_top [expr {[[$east_list getBBox] yMin] - [ord::microns_to_dbu $::env(SRAM_HALO)]}]
set strip [odb::dbBlockage_create [ord::get_db_block] [[$east_list getBBox] xMin] $strip_bottom \
  [$core xMax] $strip_top]
$strip setSoft
