# Clock insertion delay and skew of clk over both levels, at the slow corner in func

source $::env(HES_FLOW_DIR)/guayas_hes/flat_design.tcl

proc ps {value} {
  format %.1f $value
}

# Late and early arrivals carry the constraints' 5% derates. Every flop and SRAM clock pin
# of clk is a sink, in the top and in each partition copy that has a tree.
set clock [get_clocks clk]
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
set report [open $::env(CLOCK_REPORT) w]
puts $report "clk at $corner in $mode over both levels, $count flop and SRAM clock pins, derated"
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
puts $report "  arrival at each partition's clock pin (late, early):"
foreach instance [concat {*}[dict values $::flat_instances]] {
  set pin [get_pins $instance/clk]
  puts $report [format "    %-9s %7s %7s" $instance [ps [get_property $pin arrival_max_rise]] \
    [ps [get_property $pin arrival_min_rise]]]
}

# Clock-tree slew over both levels against the constraints' clock-path limit, at this
# corner and mode: every pin from each clock source through the top's tree and each
# partition copy's tree to the register and SRAM clock pins. A cell is passed through
# where its output still carries a clock. A clock pin that the walk does not reach
# fails, since part of the tree would go unjudged.
set written $::env(OBJECTS_DIR)/clock_report_flat_$mode.sdc
write_sdc $written
set source [open $written]
set limit ""
foreach line [split [read $source] "\n"] {
  if {[string match "set_max_transition*-clock_path*" $line]} {
    foreach word [regexp -all -inline {\S+} $line] {
      if {[string is double -strict $word] && ($limit eq "" || $word < $limit)} {
        set limit $word
      }
    }
  }
}
close $source
if {$limit eq ""} {
  set failed 1
  puts $report "clock-tree slew at $corner in $mode: no clock-path limit in the constraints: FAIL"
} else {
  # A partition copy's clock pin is a hierarchical pin, and the walk goes on through the
  # net of the same name inside it.
  set pins {}
  set boundaries {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set pins [get_full_name $source] $source
      lappend queue $source
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    if {[get_property $driver is_port] || [get_property $driver is_hierarchical]} {
      set net [get_nets -quiet [get_full_name $driver]]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $pins $name] || [dict exists $boundaries $name]} {
        continue
      }
      if {[get_property $load is_hierarchical]} {
        dict set boundaries $name 1
        lappend queue $load
        continue
      }
      dict set pins $name $load
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {[llength [get_property $output clocks]] && ![dict exists $pins [get_full_name $output]]} {
          dict set pins [get_full_name $output] $output
          lappend queue $output
        }
      }
    }
  }
  set missed {}
  foreach pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $::flat_ideal
        && ![dict exists $pins [get_full_name $pin]]} {
      lappend missed [get_full_name $pin]
    }
  }
  if {[llength $missed]} {
    set failed 1
    puts $report "clock-tree slew at $corner in $mode: [llength $missed] clock pins not reached from\
      a clock source, [lindex $missed 0] first: FAIL"
  }

  set over {}
  set worst 0.0
  set worst_pin ""
  dict for {name pin} $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list $name $slew]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  puts $report "clock-tree slew at $corner in $mode, [dict size $pins] pins, limit [ps $limit] ps:\
    worst [ps $worst] ps at $worst_pin, [llength $over] over: [verdict $worst $limit]"
  set listed 0
  foreach entry [lsort -real -decreasing -index 1 $over] {
    if {[incr listed] > 20} {
      puts $report "  and [expr {[llength $over] - 20}] more"
      break
    }
    lassign $entry name slew
    puts $report "  over        [ps $slew] ps at $name"
  }
}

close $report
if {$failed} {
  exit 1
}
