# Clock insertion delay and skew of one clock over both levels, at one corner in func

source $::env(HES_FLOW_DIR)/guayas_hes/flat_design.tcl

proc ps {value} {
  format %.1f $value
}

# Late and early arrivals carry the constraints' 5% derates. Every flop and SRAM clock pin
# of the clock is a sink, in the top and in each partition copy that has a tree.
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set clock [get_clocks $clock_name]
set groups {}
set latest -1e9
set earliest 1e9
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set owner [lindex [split $name /] 0]
  if {$owner in $::flat_ideal} {
    continue
  }
  if {![string match u_lane* $owner] && $owner ne "u_policy"} {
    set owner top
  }
  if {![dict exists $groups $owner]} {
    dict set groups $owner [list 0 -1e9 "" 1e9 "" 0.0]
  }
  lassign [dict get $groups $owner] count high high_pin low low_pin total
  incr count
  set total [expr {$total + $late}]
  if {$late > $high} {
    set high $late
    set high_pin $name
  }
  if {$early < $low} {
    set low $early
    set low_pin $name
  }
  dict set groups $owner [list $count $high $high_pin $low $low_pin $total]
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin $name
  }
}

# The path from the clock port to the first buffer that drives more than one load is
# shared by every sink, so its early and late difference is pessimism and comes off the
# skew.
set point [lindex [get_property $clock sources] 0]
while {1} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $point] -filter "direction == input"]
  if {[llength $loads] != 1} {
    break
  }
  set cell [get_cells -of_objects [lindex $loads 0]]
  set master [get_lib_cells -quiet -of_objects $cell]
  if {$master eq "" || ![get_property $master is_buffer]} {
    break
  }
  set point [get_pins -of_objects $cell -filter "direction == output"]
}
set credit 0.0
if {![get_property $point is_port]} {
  set credit [expr {[get_property $point arrival_max_rise] - [get_property $point arrival_min_rise]}]
}
set skew [expr {$latest - $earliest - $credit}]

set failed 0
proc verdict {value limit} {
  if {$value > $limit} {
    set ::failed 1
    return FAIL
  }
  return PASS
}

set count [tcl::mathop::+ {*}[lmap {owner entry} $groups {lindex $entry 0}]]
set report [open $::env(CLOCK_REPORT) a]
puts $report "$clock_name at $corner in $mode over both levels, $count flop and SRAM clock pins, derated"
puts $report "netlists and parasitics:"
puts $report [flat_sources]
if {[llength $::flat_ideal]} {
  puts $report "  not measured: the sinks of [join $::flat_ideal {, }], which have no tree yet"
}
puts $report "  insertion   [ps $latest] ps at $latest_pin, limit $::env(CLOCK_INSERTION_LIMIT):\
  [verdict $latest $::env(CLOCK_INSERTION_LIMIT)]"
puts $report "  earliest    [ps $earliest] ps at $earliest_pin"
puts $report "  shared path [ps $credit] ps of pessimism removed, up to [get_full_name $point]"
puts $report "  skew        [ps $skew] ps, limit $::env(CLOCK_SKEW_LIMIT): [verdict $skew $::env(CLOCK_SKEW_LIMIT)]"
puts $report [format "  %-9s %6s %9s %9s %9s" level sinks earliest "mean late" latest]
foreach owner [lsort [dict keys $groups]] {
  lassign [dict get $groups $owner] count high high_pin low low_pin total
  puts $report [format "  %-9s %6d %9s %9s %9s" $owner $count [ps $low] [ps [expr {$total / $count}]] [ps $high]]
}
if {$clock_name eq "clk"} {
  puts $report "  arrival at each partition's clock pin (late, early):"
  foreach instance [concat {*}[dict values $::flat_instances]] {
    set pin [get_pins $instance/clk]
    puts $report [format "    %-9s %7s %7s" $instance [ps [get_property $pin arrival_max_rise]] \
      [ps [get_property $pin arrival_min_rise]]]
  }
}

# Clock-tree slew over both levels, through the top's tree and each partition copy's
# tree, at this corner and mode, once for both clocks. The sinks of a partition read from
# its placement have no tree yet and are left out.
if {$clock_name eq "clk"} {
  source $::env(HES_FLOW_DIR)/common/clock_slew.tcl
  if {[report_clock_slew $report $corner $mode $::env(OBJECTS_DIR)/clock_report_flat_$mode.sdc \
    $::flat_ideal]} {
    set failed 1
  }
}

close $report
if {$failed} {
  exit 1
}
