# Flat timing over both levels, one mode and corner a session

source $::env(HES_FLOW_DIR)/guayas_hes/flat_design.tcl

proc ps {value} {
  format %.1f $value
}

proc worst {side} {
  set value [sta::worst_slack -[expr {$side eq "setup" ? "max" : "min"}]]
  if {$value > 1e20} {
    return none
  }
  return $value
}

proc path_line {path_end} {
  format "%8s  %s -> %s" [ps [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

set report [open $::env(FLAT_REPORT) a]
puts $report "== $mode at $corner"
puts $report "netlists and parasitics:"
puts $report [flat_sources]

# whole design
set failed 0
foreach side {setup hold} {
  set slack [worst $side]
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  if {$slack eq "none"} {
    puts $report "$side: no path"
    continue
  }
  set total [sta::total_negative_slack -$delay]
  set verdict PASS
  if {$slack < 0} {
    set verdict FAIL
    set failed 1
  }
  puts $report "$side: worst [ps $slack] ps, total negative [ps $total] ps: $verdict"
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack] {
    puts $report "  [path_line $path_end]"
  }

  # A partition read from its placement has had no hold repair yet. Where the worst path
  # lies inside one, the worst path that leaves or enters the routed levels follows.
  if {[llength $::flat_ideal]} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
      -sort_by_slack] {
      set inside 0
      foreach point {startpoint endpoint} {
        set owner [lindex [split [get_full_name [get_property $path_end $point]] /] 0]
        if {$owner in $::flat_ideal} {
          incr inside
        }
      }
      if {$inside < 2} {
        if {[get_property $path_end slack] > $slack} {
          puts $report "  worst outside [join $::flat_ideal {, }]: [string trimleft [path_line $path_end]]"
        }
        break
      }
    }
  }
}

# Paths that cross a partition boundary: the worst through the ports of each copy, and the
# ten worst through any of them
set partitions [concat {*}[dict values $::flat_instances]]
set boundary {}
foreach instance $partitions {
  lappend boundary {*}[get_pins $instance/*]
}
foreach side {setup hold} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  puts $report "worst $side paths across a partition boundary:"
  foreach instance $partitions {
    set ends [find_timing_paths -through [get_pins $instance/*] -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      puts $report "  [format %-9s $instance] [path_line [lindex $ends 0]]"
    }
  }
  puts $report "  the ten worst:"
  foreach path_end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack] {
    puts $report "  [path_line $path_end]"
  }
}

# Port budgets of each copy. A partition was closed with its inputs arriving at 60% of the
# period after the mean clock arrival of its registers and no earlier than 20 ps before it,
# and with its outputs due by 40% and held to the edge. The arrivals at each copy's ports
# are read here against that mean.
if {$mode eq "func"} {
  set period [get_property [get_clocks clk] period]
  puts $report "port budgets (ps from the mean clock arrival of the copy's registers):"
  puts $report [format "  %-9s %7s  %-26s %7s  %-26s %7s  %-26s %7s  %-26s" copy mean \
    "latest input (<= [ps [expr {0.6 * $period}]])" "" "earliest input (>= -20.0)" "" \
    "latest output (<= [ps [expr {0.4 * $period}]])" "" "earliest output (>= 0.0)"]
  foreach instance $partitions {
    if {$instance in $::flat_ideal} {
      set mean $::flat_ideal_latency
    } else {
      set sum 0.0
      set pins [partition_clock_pins $instance]
      foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
      }
      set mean [expr {$sum / [llength $pins]}]
    }
    set found [dict create input_max {-1e9 ""} input_min {1e9 ""} output_max {-1e9 ""} output_min {1e9 ""}]
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin name] eq "clk"} {
        continue
      }
      set direction [get_property $pin direction]
      set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
      if {abs($late) > 1e20 || abs($early) > 1e20} {
        continue
      }
      if {$late - $mean > [lindex [dict get $found ${direction}_max] 0]} {
        dict set found ${direction}_max [list [expr {$late - $mean}] [get_property $pin name]]
      }
      if {$early - $mean < [lindex [dict get $found ${direction}_min] 0]} {
        dict set found ${direction}_min [list [expr {$early - $mean}] [get_property $pin name]]
      }
    }
    set line [format "  %-9s %7s" $instance [ps $mean]]
    foreach key {input_max input_min output_max output_min} {
      lassign [dict get $found $key] value name
      append line [format "  %-26s %7s" $name [ps $value]]
    }
    puts $report $line
  }
}

close $report
if {$failed} {
  exit 1
}
