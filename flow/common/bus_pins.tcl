# Pins of the lane to policy bus, shared by hes_lane and hes_policy so that they line up

# pin order of the two groups, by lane name
set ::request_ports {req_valid req_policy req_class req_credit}
set ::response_ports {resp_valid resp_status resp_length resp_change resp_template resp_list}

# Bits of a port in index order, or the port itself when it is a scalar.
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return $bits
}

# Places one group of ports on M5 along the north or south edge, from x (um) at
# BUS_PIN_PITCH. The lane passes an empty index; the policy passes the lane number, which
# turns resp_list into resp2_list.
proc place_bus_group {ports index edge x} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge eq "north"} {
    set y [ord::dbu_to_microns [$die yMax]]
  } else {
    set y [ord::dbu_to_microns [$die yMin]]
  }
  foreach port $ports {
    regsub {^(req|resp)_} $port "\\1${index}_" name
    foreach bit [port_bits $name] {
      place_pin -pin_name $bit -layer M5 -location [list $x $y] -force_to_die_boundary
      set x [expr {$x + $::env(BUS_PIN_PITCH)}]
    }
  }
}

# Requests in the west part of the lane's policy side, responses in the east part. The
# offset moves the lane's coordinates into the policy's.
proc place_bus_pins {index edge offset} {
  place_bus_group $::request_ports $index $edge [expr {$::env(REQUEST_PIN_X) + $offset}]
  place_bus_group $::response_ports $index $edge [expr {$::env(RESPONSE_PIN_X) + $offset}]
}
