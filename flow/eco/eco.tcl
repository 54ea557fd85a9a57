# Metal-only change of a routed level, made from its spare cells

read_db $::env(ECO_START)
set block [ord::get_db_block]
set touched {}
set used {}
set reused {}

# centre of the instances whose names match a pattern
proc eco_centre {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no instance matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# The free spare of a kind nearest the instances of a pattern. A spare is free while its
# output has no net.
proc eco_spare {kind pattern} {
  lassign [eco_centre $pattern] x y
  set best NULL
  set best_distance {}
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_g\\d+_${kind}_\\d+\$" [$inst getName]] || [$inst getName] in $::used
        || [[eco_output_iterm $inst] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare of kind $kind"
  }
  lappend ::used [$best getName]
  return $best
}

# The net on a pin of the first instance that matches a pattern
proc eco_pin_net {pattern pin} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
      }
      return $net
    }
  }
  error "eco: no instance matches $pattern"
}

# The tie net of a spare's own group, hi or lo
proc eco_group_net {inst level} {
  regexp {^(spare_g\d+)_} [$inst getName] - group
  set net [$::block findNet ${group}_$level]
  if {$net eq "NULL"} {
    error "eco: no net ${group}_$level"
  }
  return $net
}

# Spares and tie nets are dont_touch, which odb enforces on every connection, so the flag
# is lifted for the edit alone and set again after it.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "eco: [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# The net of an output pin, made under the given name if the pin has none
proc eco_output {inst pin name} {
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL"} {
    return $net
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set net [odb::dbNet_create $::block $name]
  eco_connect $inst $pin $net
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The gate input behind an output port that reads a register through buffers and
# inverters, and whether it reads the register's complement. Buffers between the gate and
# the port are passed over.
proc eco_reader {port pattern} {
  set net [[$::block findBTerm $port] getNet]
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      error "eco: no cell drives $port"
    }
    set gate [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
      break
    }
    set net [[$gate findITerm A] getNet]
  }

  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inverted 0
    set driver [eco_driver [$iterm getNet]]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match $pattern [$inst getName]]} {
        if {[[$driver getMTerm] getName] eq "QN"} {
          set inverted [expr {!$inverted}]
        }
        lappend found [list $gate [[$iterm getMTerm] getName] $inverted]
        break
      }
      if {[regexp {^INV} $master]} {
        set inverted [expr {!$inverted}]
      } elseif {![regexp {^(BUF|HB)} $master]} {
        break
      }
      set driver [eco_driver [[$inst findITerm A] getNet]]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [$gate getName] behind $port reads $pattern on [llength $found] pins"
  }
  return [lindex $found 0]
}

# the change
global_route -start_incremental
source $::env(ECO_CHANGE)

# Every net whose pins changed loses its wires, so that no old wire ends on a pin that
# has left the net.
set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router must add no cell, so its own settings for a metal-only route come from a
# hook of the tools folder where it has them.
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
file delete $drc_report
if {[info exists ::env(ECO_ROUTE_TCL)]} {
  source $::env(ECO_ROUTE_TCL)
} else {
  detailed_route -output_drc $drc_report -verbose 1
}
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco: the route leaves violations, listed in $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# what was used and rerouted
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach kind {spare reused} names [list $used $reused] {
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %s %.3f %.3f" $kind $name [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
foreach name [lsort $rerouted] {
  puts $report "net $name"
}
close $report
puts "eco: [llength $used] spares used, [llength $reused] cells reused, [llength $rerouted] nets rerouted"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
