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
# period after the mean clock arrival of its registers and no earlier than 5 ps after it,
# and with its outputs due by 40% and held for 30 ps after it ("Guayas-HES port budgets"). The arrivals at
# each copy's ports are read here against that mean, in each mode with that mode's clk
# period, and a port outside its budget fails the run. In func, scan_en is held low by
# case analysis, so a scan input reaches no register there: the scan inputs have no func
# budget and are listed apart, and their budget is read in shift. FLAT_BUDGET_INPUT and
# FLAT_BUDGET_OUTPUT (shares of the period) stand in for 0.6 and 0.4 to see the check fail.
set input_share [expr {[info exists ::env(FLAT_BUDGET_INPUT)] ? $::env(FLAT_BUDGET_INPUT) : 0.6}]
set output_share [expr {[info exists ::env(FLAT_BUDGET_OUTPUT)] ? $::env(FLAT_BUDGET_OUTPUT) : 0.4}]
set period [get_property [get_clocks clk] period]
set limits [dict create input_max [expr {$input_share * $period}] input_min 5.0 \
  output_max [expr {$output_share * $period}] output_min 30.0]
puts $report "port budgets in $mode (ps from the mean clock arrival of the copy's registers):"
puts $report [format "  %-9s %7s  %-26s %7s  %-26s %7s  %-26s %7s  %-26s" copy mean \
  "latest input (<= [ps [dict get $limits input_max]])" "" "earliest input (>= 5.0)" "" \
  "latest output (<= [ps [dict get $limits output_max]])" "" "earliest output (>= 30.0)"]
set over {}
set scan_lines {}
foreach instance $partitions {
  set mean [partition_mean_arrival $instance]
  set found [dict create input_max {-1e9 ""} input_min {1e9 ""} output_max {-1e9 ""} output_min {1e9 ""}]
  set scan [dict create input_max {-1e9 ""} input_min {1e9 ""}]
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin name]
    if {$name eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
    if {abs($late) > 1e20 || abs($early) > 1e20} {
      continue
    }
    if {$mode eq "func" && $direction eq "input" && [string match scan_in* $name]} {
      set table scan
    } else {
      set table found
    }
    if {$late - $mean > [lindex [dict get [set $table] ${direction}_max] 0]} {
      dict set $table ${direction}_max [list [expr {$late - $mean}] $name]
    }
    if {$early - $mean < [lindex [dict get [set $table] ${direction}_min] 0]} {
      dict set $table ${direction}_min [list [expr {$early - $mean}] $name]
    }
  }
  set line [format "  %-9s %7s" $instance [ps $mean]]
  foreach key {input_max input_min output_max output_min} {
    lassign [dict get $found $key] value name
    append line [format "  %-26s %7s" $name [ps $value]]
    if {$name eq ""} {
      continue
    }
    set limit [dict get $limits $key]
    if {([string match *_max $key] && $value > $limit) || ([string match *_min $key] && $value < $limit)} {
      lappend over "$instance $name [ps $value] ps against [ps $limit]"
    }
  }
  puts $report $line
  if {$mode eq "func"} {
    lassign [dict get $scan input_max] late_value late_name
    lassign [dict get $scan input_min] early_value early_name
    lappend scan_lines [format "  %-9s latest %-14s %7s  earliest %-14s %7s" $instance \
      $late_name [ps $late_value] $early_name [ps $early_value]]
  }
}
if {$mode eq "func"} {
  puts $report "scan inputs in func, no budget (scan_en held low; their budget is read in shift):"
  foreach line $scan_lines {
    puts $report $line
  }
}
if {[llength $over]} {
  set failed 1
  puts $report "ports outside their budget: FAIL"
  foreach line $over {
    puts $report "  $line"
  }
} else {
  puts $report "ports within their budget: PASS"
}

close $report
if {$failed} {
  exit 1
}
