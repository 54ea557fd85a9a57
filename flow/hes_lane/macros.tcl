# Template SRAM

source $::env(HES_FLOW_DIR)/common/sram.tcl

# Flush with the north and west core edges, so no short rows form beside it, and turned
# R180 so that its pins face east into the logic with the address pins at the south end,
# nearest the response port.
set core [[ord::get_db_block] getCoreArea]
set sram [instances_of fakeram_256x128]
if {[llength $sram] != 1} {
  error "expected one fakeram_256x128 in hes_lane, found [llength $sram]"
}
set height [ord::dbu_to_microns [[[lindex $sram 0] getMaster] getHeight]]
place_sram [lindex $sram 0] [ord::dbu_to_microns [$core xMin]] \
  [expr {[ord::dbu_to_microns [$core yMax]] - $height}] R180
hold_band [lindex $sram 0]
