# Ready reset synchronizer of each intake station

# two reset flops a station, the first stage reaching the second through an inverter
set stations {}
foreach station {0 1 2 3} {
  set clock [eco_pin_net u_intake$station.ready* CLK]
  set first [eco_spare dffr u_intake$station.*]
  set between [eco_spare inv [$first getName]]
  set second [eco_spare dffr u_intake$station.*]
  eco_connect $first CLK $clock
  eco_connect $first D [eco_group_net $first hi]
  eco_connect $between A [eco_output $first QN intake${station}_ready_first_qn]
  eco_connect $second CLK $clock
  eco_connect $second D [eco_output $between Y intake${station}_ready_first]

  # The ready gate reads the new synchronizer in the polarity in which it read the core
  # synchronizer, through a second inverter where the spare's QN would invert it.
  lassign [eco_reader desc${station}_ready u_core_reset_sync.sync_rst_n*] gate pin inverted
  set old_reset [[$gate findITerm $pin] getNet]
  set ready_reset [eco_output $second QN intake${station}_ready_rst_qn]
  if {!$inverted} {
    set after [eco_spare inv [$second getName]]
    eco_connect $after A $ready_reset
    set ready_reset [eco_output $after Y intake${station}_ready_rst_n]
  }
  eco_connect $gate $pin $ready_reset
  eco_reader desc${station}_ready [$second getName]
  lappend stations [list $station $first $second $old_reset]
}

# Reset of the new flops, from rst_n past its port buffer, on the core synchronizer's
# reset net. Moving the gates leaves without loads the buffer that carried the core
# synchronizer's output to the far stations' gates. It lies on the way to them, so it
# now drives those stations' reset pins. One spare buffer beside the station nearest the
# synchronizer drives the other stations' reset pins and each freed buffer. A chain of
# spare buffers through the four stations, nearest first, missed the bound of one core
# period on rst_n by 0.095 ns at 1.0 GHz.
set reset [eco_pin_net u_core_reset_sync.sync_rst_n* RESETN]
lassign [[[eco_driver $reset] getInst] getLocation] x y
set near {}
set freed {}
set nearest_distance {}
foreach entry $stations {
  lassign $entry station first second old_reset
  set loads [llength [$old_reset getBTerms]]
  foreach iterm [$old_reset getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend near $first $second
    lassign [$first getLocation] station_x station_y
    set distance [expr {abs($station_x - $x) + abs($station_y - $y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $first
      set nearest_distance $distance
    }
  } else {
    dict lappend freed $old_reset $first $second
  }
}
if {$near eq "" || [dict size $freed] == 0} {
  error "eco: expected stations on the core synchronizer's own net and a freed buffer,\
    found [llength $near] flops and [dict size $freed] freed nets"
}

set repeater [eco_spare buf [$nearest getName]]
eco_connect $repeater A $reset
set trunk [eco_output $repeater Y intake_ready_async_rst_n]
foreach flop $near {
  eco_connect $flop RESETN $trunk
}
dict for {net flops} $freed {
  set buffer [[eco_driver $net] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    error "eco: [$buffer getName], the driver of freed net [$net getName], is no buffer"
  }
  eco_connect $buffer A $trunk
  lappend reused [$buffer getName]
  foreach flop $flops {
    eco_connect $flop RESETN $net
  }
}
