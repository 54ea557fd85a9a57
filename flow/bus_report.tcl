# Figures of the bus plan: width, stations, layers, route, worst stage slack and the top's
# share of each stage, for every inter-partition bus and copy, from the flat design at one
# corner

source $::env(HES_FLOW_DIR)/guayas_hes/flat_design.tcl

proc ps {value} {
  format %.1f $value
}

# bus name, then pairs of a level and the patterns of that level's ports in the bus
set buses {
  descriptor {hes_lane {desc_*}}
  request {hes_lane {req_*}}
  response {hes_lane {resp_*}}
  rewrite {hes_lane {rw_*}}
  table_write {hes_lane {tbl_valid tbl_op* tbl_index* tbl_piece* tbl_data*}
    hes_policy {tbl_valid tbl_op* tbl_table tbl_index* tbl_piece* tbl_data*}}
  table_read {hes_lane {tbl_rvalid tbl_rdata* tbl_done}
    hes_policy {tbl_rvalid tbl_rdata* tbl_done tbl_uncorrectable}}
  scan {hes_lane {scan_*} hes_policy {scan_*}}
  reset {hes_lane {rst_n} hes_policy {rst_n}}
}

# Routed wires of the top, from its DEF: wire length by layer of each net, and the
# partitions that its wires pass over
set layout [dict get $::flat_levels guayas_hes]
set geometry [expr {$corner eq "slow" && [lindex $layout 0] eq "routed"}]
if {$geometry} {
  set def [file rootname [lindex $layout 1]].def
  set sizes {}
  foreach lef $::env(ADDITIONAL_LEFS) {
    set text [read [set file [open $lef]]]
    close $file
    foreach {all name width height} [regexp -all -inline {MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)} $text] {
      dict set sizes $name [list $width $height]
    }
  }

  set file [open $def]
  set boxes {}
  set wires {}
  set ports {}
  set owners {}
  set section ""
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^(COMPONENTS|NETS|END)\M} $line -> section]} {
      continue
    }
    if {$section eq "COMPONENTS"
      && [regexp {^\s*- (\S+) (hes_lane|hes_policy) .*\( (-?\d+) (-?\d+) \)} $line -> name master x y]} {
      lassign [dict get $sizes $master] width height
      set x [expr {$x / double($units)}]
      set y [expr {$y / double($units)}]
      dict set boxes $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    } elseif {$section eq "NETS"} {
      if {[regexp {^\s*- (\S+)} $line -> net]} {
        set net [string map {\\ {}} $net]
      }
      if {![regexp {ROUTED|NEW} $line]} {
        foreach {all instance pin} [regexp -all -inline {\( (u_lane\d|u_policy) (\S+) \)} $line] {
          dict set ports $instance/[string map {\\ {}} $pin] $net
          dict lappend owners $net $instance
        }
      }
      if {[regexp {(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        if {$x2 eq "*"} {
          set x2 $x1
        }
        if {$y2 eq "*"} {
          set y2 $y1
        }
        dict lappend wires $net [list $layer [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] \
          [expr {$x2 / double($units)}] [expr {$y2 / double($units)}]]
      }
    }
  }
  close $file
}

# Layers, with wire length, and the partitions passed over, of a set of top nets. A
# partition that a net reaches by a pin does not count as passed over.
proc wiring {nets} {
  global wires boxes owners
  set lengths {}
  set over {}
  foreach net $nets {
    if {![dict exists $wires $net]} {
      continue
    }
    foreach segment [dict get $wires $net] {
      lassign $segment layer x1 y1 x2 y2
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + abs($x2 - $x1) + abs($y2 - $y1)}]
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      dict for {name box} $boxes {
        if {[dict exists $owners $net] && $name in [dict get $owners $net]} {
          continue
        }
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 + 1 && $x < $bx2 - 1 && $y > $by1 + 1 && $y < $by2 - 1} {
          dict set over $name 1
        }
      }
    }
  }
  set layers [lmap layer [lsort [dict keys $lengths]] {format "%s %.0f" $layer [dict get $lengths $layer]}]
  list [join $layers ", "] [join [lsort [dict keys $over]] ", "]
}

# The top's share of a stage
#
# Every partition port is registered inside its partition, so each stage through a port
# runs from a register to a register in one clk period T. The port budgets count from the
# mean clock arrival at the registers of the partition that owns the port: an output
# leaves by 0.4 T and an input is due by 0.6 T ("Guayas-HES port budgets", Budget). What is
# left of the stage is the top's share:
#
#   partition output to top register      0.6 T - setup uncertainty   515.4 ps at 909, 570 at 1000
#   top register to partition input       0.6 T                       545.4 ps at 909, 600 at 1000
#   partition output to partition input   0.6 T - 0.4 T               181.8 ps at 909, 200 at 1000
#
# The uncertainty goes where setup is checked: a top register takes it from the top's
# share, and a receiving partition has it inside its own 0.6 T.
#
# The top's part is read on the worst path through each port, once for a rising and once
# for a falling edge at the port. As in the port budgets, a port's time is the arrival at
# the driver of its net, so the net that leaves a partition is the top's and the net that
# enters one is the partition's. The part is the sum of:
#
#   delay  the top's wires and cells between the two ports, or between a port and a top
#          register, with the launching top register's clock to output
#   setup  setup time of a capturing top register
#   clock  launching clock less capturing clock, where a partition counts at its mean
#          arrival, a launching top register at its late clock arrival, and a capturing top
#          register at its early clock arrival plus the reconvergence credit, as in the
#          setup check
#
# The margin is the share less the part, which is what the stage keeps when each partition
# uses its whole budget. A path from or to a top port has no share here, since the top's
# port constraints bound it.
set period [get_property [get_clocks clk] period]
set partitions [concat {*}[dict values $::flat_instances]]
set means {}
foreach instance $partitions {
  dict set means $instance [partition_mean_arrival $instance]
}
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set register_clocks [string range $name 0 [string last / $name]-1] $pin
}

# partition copy of a pin, or top, or port for a top port
proc owner {name} {
  global partitions
  if {[string first / $name] < 0} {
    return port
  }
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# top module instance of a top register, for the name of a stage
proc top_block {name} {
  if {[string first . $name] < 0} {
    return top
  }
  lindex [split $name .] 0
}

# Partition ports at the far end of the top's nets from a partition port, through the top's
# repeaters. A cell with more than one input on the way back means logic between two
# partitions, which has no share, so the caller gets none and fails.
proc far_ports {pin} {
  set forward [expr {[get_property $pin direction] eq "output"}]
  set found {}
  set seen [dict create [get_full_name $pin] 1]
  set todo [list $pin]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach other [get_pins -of_objects [get_nets -of_objects $current]] {
      set name [get_full_name $other]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set direction [get_property $other direction]
      if {[get_property $other is_hierarchical]} {
        if {$direction eq ($forward ? "input" : "output")} {
          lappend found $other
        }
        continue
      }
      if {$direction ne ($forward ? "input" : "output")} {
        continue
      }
      set cell [get_cells -of_objects $other]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        lappend todo [expr {$forward ? $outputs : $inputs}]
      }
    }
  }
  return $found
}

# Late arrivals at a partition port, at each edge at which a path runs through it and
# through a second port at a given edge
proc linked_arrivals {port pin edge} {
  set arrivals {}
  foreach port_edge {rise fall} {
    set through [list -${port_edge}_through $port -${edge}_through $pin]
    if {[get_property $port direction] eq "input"} {
      set through [list -${edge}_through $pin -${port_edge}_through $port]
    }
    if {[llength [find_timing_paths {*}$through -path_delay max -group_path_count 1]]} {
      lappend arrivals [get_property $port arrival_max_$port_edge]
    }
  }
  return $arrivals
}

# The top's part of the worst path through a partition port at one edge, as a dict, or an
# empty dict for a path from or to a top port
proc segment {pin edge path_end} {
  global period means register_clocks
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set from [owner $start]
  set to [owner $end]
  if {$from eq "port" || $to eq "port"} {
    return {}
  }
  if {![$path_end is_check] || [$path_end is_path_delay]} {
    error "not a setup check between registers"
  }
  if {$from eq "top" && $to eq "top"} {
    error "crosses no partition"
  }
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_$edge]
  set setup 0.0

  if {$from ne "top" && $to ne "top"} {
    # between two partitions: the pair of ports that the path takes
    set best {}
    foreach port [far_ports $pin] {
      set arrivals [linked_arrivals $port $pin $edge]
      if {![llength $arrivals]} {
        continue
      }
      if {[get_property $port direction] eq "output"} {
        set delay [expr {$arrival - [tcl::mathfunc::min {*}$arrivals]}]
        set ports "[get_full_name $port] -> $name"
      } else {
        set delay [expr {[tcl::mathfunc::max {*}$arrivals] - $arrival}]
        set ports "$name -> [get_full_name $port]"
      }
      if {$best eq "" || $delay > [lindex $best 0]} {
        set best [list $delay $ports]
      }
    }
    if {$best eq ""} {
      error "no port of $to that the path reaches through repeaters alone"
    }
    lassign $best delay ports
    set clock [expr {[dict get $means $from] - [dict get $means $to]}]
    set share [expr {0.2 * $period}]
  } elseif {$to eq "top"} {
    # a partition output to a top register
    set setup [expr {[$path_end margin] * 1e12}]
    set credit [expr {[$path_end check_crpr] * 1e12}]
    set capture [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e12 + $credit}]
    set uncertainty [expr {[$path_end target_clk_arrival] * 1e12 + $credit - $setup \
      - [$path_end data_required_time] * 1e12}]
    set delay [expr {[$path_end data_arrival_time] * 1e12 - $arrival}]
    set clock [expr {[dict get $means $from] - $capture}]
    set share [expr {0.6 * $period - $uncertainty}]
    set ports "$name -> $end"
    set to [top_block $end]
  } else {
    # a top register to a partition input
    set register [string range $start 0 [string last / $start]-1]
    if {![dict exists $register_clocks $register]} {
      error "no clock pin of $register"
    }
    set launch [get_property [dict get $register_clocks $register] arrival_max_rise]
    set delay [expr {$arrival - $launch}]
    set clock [expr {$launch - [dict get $means $to]}]
    set share [expr {0.6 * $period}]
    set ports "$start -> $name"
    set from [top_block $start]
  }

  set part [expr {$delay + $setup + $clock}]
  dict create stage "$from -> $to" share $share part $part delay $delay setup $setup clock $clock \
    margin [expr {$share - $part}] ports $ports
}

set report [open $::env(BUS_REPORT) a]
puts $report "== $mode at $corner, clk period [ps $period] ps"
puts $report "netlists and parasitics:"
puts $report [flat_sources]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
if {$geometry} {
  puts $report [format "%-12s %-9s %5s  %-22s %-34s %-18s %8s  %s" bus copy width stations \
    "top wires (layer um)" "over" $check "worst path"]
} else {
  puts $report [format "%-12s %-9s %5s  %8s  %s" bus copy width $check "worst path"]
}

set share_lines {}
set over_share {}
set unread {}
foreach {bus levels} $buses {
  foreach {level patterns} $levels {
    foreach copy [dict get $::flat_instances $level] {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $copy/$pattern]
      }
      if {![llength $pins]} {
        lappend unread "$bus $copy: no port matches [join $patterns]"
        continue
      }

      # worst stage through the bus at this corner
      set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      set slack ""
      set path ""
      foreach path_end $ends {
        if {$slack eq "" || [get_property $path_end slack] < $slack} {
          set slack [get_property $path_end slack]
          set path "[get_full_name [get_property $path_end startpoint]] ->\
            [get_full_name [get_property $path_end endpoint]]"
        }
      }
      set slack [expr {$slack eq "" ? "none" : [ps $slack]}]

      # worst top part of the stages that leave and enter the copy
      if {$corner eq "slow"} {
        foreach side {output input} {
          set side_pins {}
          foreach pin $pins {
            if {[get_property $pin direction] eq $side} {
              lappend side_pins $pin
            }
          }
          if {![llength $side_pins]} {
            continue
          }
          set worst {}
          set timed 0
          foreach pin $side_pins {
            foreach edge {rise fall} {
              foreach path_end [find_timing_paths -${edge}_through $pin -path_delay max -group_path_count 1] {
                set timed 1
                if {[catch {segment $pin $edge $path_end} found]} {
                  lappend unread "$bus $copy [get_full_name $pin] $edge: $found"
                  continue
                }
                if {[dict size $found] && ($worst eq "" || [dict get $found margin] < [dict get $worst margin])} {
                  set worst $found
                }
              }
            }
          }
          set line [format "%-12s %-9s %-7s" $bus $copy ${side}s]
          if {!$timed} {
            lappend share_lines "$line  no timed path"
            lappend unread "$bus $copy ${side}s: no timed path"
            continue
          }
          if {$worst eq ""} {
            lappend share_lines "$line  no share, every path starts or ends at a top port"
            continue
          }
          set figures [lmap key {share part delay setup clock margin} {ps [dict get $worst $key]}]
          lappend share_lines [format "%s  %-32s %6s %6s %6s %6s %6s %7s  %s" $line [dict get $worst stage] \
            {*}$figures [dict get $worst ports]]
          if {[dict get $worst margin] < 0} {
            lappend over_share "$bus $copy ${side}s: [dict get $worst stage] takes [ps [dict get $worst part]] ps\
              against [ps [dict get $worst share]]"
          }
        }
      }

      if {!$geometry} {
        puts $report [format "%-12s %-9s %5d  %8s  %s" $bus $copy [llength $pins] $slack $path]
        continue
      }

      # The top's own registers at either end are the bus's stations, and the top nets
      # between them and the ports are its wires.
      set stations {}
      set nets {}
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $ports $name]} {
          dict set nets [dict get $ports $name] 1
        }
        if {[get_property $pin direction] eq "input"} {
          set cone [get_fanin -to $pin]
          set ends [get_fanin -startpoints_only -to $pin]
        } else {
          set cone [get_fanout -from $pin]
          set ends [get_fanout -endpoints_only -from $pin]
        }
        foreach end $ends {
          set name [get_full_name $end]
          set owner [lindex [split $name .] 0]
          if {[llength [split $name /]] == 2 && [string match u_* $owner]} {
            dict set stations $owner 1
          }
        }
        foreach net [get_nets -quiet -of_objects $cone] {
          set name [string map {\\ {}} [get_full_name $net]]
          if {[string first / $name] < 0} {
            dict set nets $name 1
          }
        }
      }
      lassign [wiring [dict keys $nets]] layers over
      set stations [join [lsort [dict keys $stations]] ", "]
      if {$stations eq ""} {
        set stations none
      }
      if {$over eq ""} {
        set over none
      }
      puts $report [format "%-12s %-9s %5d  %-22s %-34s %-18s %8s  %s" $bus $copy [llength $pins] \
        $stations $layers $over $slack $path]
    }
  }
}

if {$corner eq "slow"} {
  puts $report "top's share of each stage in ps, a partition counted from the mean clock arrival of its registers:"
  puts $report "  [join [lmap {instance mean} $means {format "%s %s" $instance [ps $mean]}] {, }]"
  puts $report [format "%-12s %-9s %-7s  %-32s %6s %6s %6s %6s %6s %7s  %s" bus copy ports stage \
    share part delay setup clock margin "worst segment"]
  foreach line $share_lines {
    puts $report $line
  }
  if {[llength $over_share]} {
    puts $report "stages over the top's share: FAIL"
    foreach line $over_share {
      puts $report "  $line"
    }
  } else {
    puts $report "every stage within the top's share: PASS"
  }
}
if {[llength $unread]} {
  puts $report "ports or paths that could not be read: FAIL"
  foreach line $unread {
    puts $report "  $line"
  }
}
close $report
if {[llength $over_share] || [llength $unread]} {
  exit 1
}
