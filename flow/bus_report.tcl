# Figures of the bus plan: width, stations, layers, route and worst stage slack of each
# inter-partition bus, for every copy, from the flat design at one corner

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

set report [open $::env(BUS_REPORT) a]
puts $report "== $mode at $corner"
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

foreach {bus levels} $buses {
  foreach {level patterns} $levels {
    foreach copy [dict get $::flat_instances $level] {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $copy/$pattern]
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
close $report
