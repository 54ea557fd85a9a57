# Top pins

source $::env(HES_FLOW_DIR)/common/plan.tcl

# Lowest and highest y of the pins of an instance whose names match a pattern
proc pin_span {name pattern} {
  set inst [[ord::get_db_block] findInst $name]
  set low inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
      set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  return [list $low $high]
}

# Descriptors on the west edge and rewrites on the east edge, each beside the pins of
# its lane row and in lane order from north to south. Lanes 1 and 3 take theirs over
# lanes 0 and 2, so both lanes of a row share one stretch of the edge.
foreach {upper lower} {0 1 2 3} {
  set middle [expr {[tcl::mathop::+ {*}[pin_span u_lane$upper desc_*]] / 2}]
  set_io_pin_constraint -region "left:$middle-[expr {$middle + 12}]" \
    -pin_names [get_ports desc${upper}_*]
  set_io_pin_constraint -region "left:[expr {$middle - 12}]-$middle" \
    -pin_names [get_ports desc${lower}_*]

  # The rewrites of a row share its height, the first lane's in the upper half, since
  # 258 pins need about 33 um of the edge at every second M6 track.
  set box [[[ord::get_db_block] findInst u_lane$upper] getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set middle [expr {($bottom + $top) / 2}]
  set_io_pin_constraint -region "right:$middle-$top" -pin_names [get_ports rw${upper}_*]
  set_io_pin_constraint -region "right:$bottom-$middle" -pin_names [get_ports rw${lower}_*]
}

# North edge: the clocks and the core reset at the middle column, where the trunks go
# down, the table port to the west of it and scan to the east
set centre [expr {$::plan(west_channel) + $::plan(lane_width) + $::plan(middle_channel) / 2}]
set_io_pin_constraint -region "top:[expr {$centre - 4}]-[expr {$centre + 4}]" \
  -pin_names [get_ports {clk hclk rst_n}]
set_io_pin_constraint -region "top:[expr {$centre - 60}]-[expr {$centre - 6}]" \
  -pin_names [get_ports {ahb_* hresetn}]
set_io_pin_constraint -region "top:[expr {$centre + 6}]-[expr {$centre + 60}]" \
  -pin_names [get_ports {scan_*}]

# Every signal pin at its place in release 1.1, so that a chip laid out for 1.1 takes
# either grade. The regions above still say where each group belongs, and the pin placer
# then leaves the placed pins where they are. The shapes are made in the database, since
# place_pin snapped the north pins 1 nm beyond the die.
source $::env(HES_FLOW_DIR)/guayas_hes/pin_map.tcl
set block [ord::get_db_block]
foreach {name layer x1 y1 x2 y2} $::pin_map {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin map: no port $name"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
}
