# Hold buffers of a routed level, grouped by the endpoints that they serve, at one corner

source $::env(SCRIPTS_DIR)/util.tcl

proc fail {message} {
  puts "hold_report: $message"
  exit 1
}

proc ps {value} {
  format %.1f $value
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The layout tool writes a database of a newer schema than OpenROAD reads, so the routed
# DEF is the default input. A database that OpenROAD wrote itself is read as it is.
set design [setting HOLD_DESIGN $::env(RESULTS_DIR)/6_final.def]
set parasitics [setting HOLD_PARASITICS $::env(RESULTS_DIR)/6_final.spef]
set logs [setting HOLD_LOGS "$::env(LOG_DIR)/4_1_cts.log $::env(LOG_DIR)/5_1_grt.log"]
set pattern [setting HOLD_BUFFER_NAMES hold*]
set constraints [setting HOLD_SDC $::env(HES_FLOW_DIR)/common/constraints.sdc]
foreach file [concat $design $logs $constraints] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {$parasitics ne "placement" && ![file exists $parasitics]} {
  fail "no parasitics $parasitics"
}

# Buffers that the flow's hold repair reports in its logs
set logged 0
foreach log $logs {
  set text [read [set channel [open $log]]]
  close $channel
  set inserted [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text]
  set clean [regexp -all {RSZ-0033\]} $text]
  if {![llength $inserted] && !$clean} {
    fail "$log has no result of a hold repair (RSZ-0032 or RSZ-0033)"
  }
  foreach {line count} $inserted {
    incr logged $count
  }
}

# design, libraries of the corner, parasitics, constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[file extension $design] eq ".odb"} {
  if {[catch {read_db $design} message]} {
    fail "can't read $design: $message"
  }
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
}
if {$parasitics eq "placement"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# The constraints are read after the parasitics, so that the port budgets count from
# the extracted tree's mean arrival. scan_en is left free, as in the flow's repair.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Buffer cells by master, and the registers, where a trace stops
proc is_buffer {master} {
  if {![dict exists $::buffer_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::buffer_masters $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  dict get $::buffer_masters $master
}
set buffer_masters {}
set registers {}
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}

# The database keeps the escapes of bus brackets in names, and the timer drops them.
proc timer_name {name} {
  string map {\\[ [ \\] ]} $name
}

# hold buffers by name
set buffers {}
set masters {}
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]]} {
    continue
  }
  if {![is_buffer [[$inst getMaster] getName]]} {
    fail "[$inst getName] matches $pattern but is a [[$inst getMaster] getName], no buffer"
  }
  lappend buffers $inst
  dict incr masters [[$inst getMaster] getName]
}
# A later setup repair may remove a few hold buffers, but never add one under that name.
if {$logged && ![llength $buffers]} {
  fail "no buffer named $pattern in $design, where the logs report $logged"
}
if {[llength $buffers] > $logged} {
  fail "[llength $buffers] buffers named $pattern in $design, more than the $logged that the logs report"
}

set owners {}
set endpoints {}
foreach pin [sta::endpoints] {
  dict set endpoints [get_full_name $pin] $pin
}

# Endpoints reached from a buffer's output, through buffers and any other logic, and
# whether logic lies between. SRAM and partition pins count even where their views
# hold no timing check, and so does a register pin without one, where the trace stops.
proc served {inst} {
  set found {}
  set logic 0
  set seen {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [timer_name [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [timer_name "[$load getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $::endpoints $name] || [[$load getMaster] isBlock]
        || [dict exists $::registers [timer_name [$load getName]]]} {
        lappend found $name
        dict set ::owners $name $load
        continue
      }
      if {![is_buffer [[$load getMaster] getName]]} {
        set logic 1
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list [lsort -unique $found] $logic]
}

# Group of an endpoint, from its own pin and the start of its worst hold path
proc classify {name} {
  set pin [dict get $::endpoints $name]
  set path [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set start ""
  set slack ""
  set from_port 0
  set from_partition 0
  if {$path ne ""} {
    set start_pin [get_property $path startpoint]
    set start [get_full_name $start_pin]
    set slack [get_property $path slack]
    set from_port [get_property $start_pin is_port]
    if {!$from_port} {
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $start_pin] ref_name]]
      set from_partition [expr {$master ne "NULL" && [$master isBlock] && ![string match fakeram* [$master getName]]}]
    }
  }
  set inst [expr {[dict exists $::owners $name] ? [dict get $::owners $name] : "NULL"}]
  if {[file tail $name] eq "SI" || [string match scan_in* $start] || [string match scan_out* $name]} {
    set group scan
  } elseif {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set group [expr {[string match fakeram* [[$inst getMaster] getName]] ? "sram" : "partition in"}]
  } elseif {$from_port} {
    set group inputs
  } elseif {$from_partition} {
    set group "partition out"
  } elseif {$inst eq "NULL"} {
    set group outputs
  } else {
    set group internal
  }
  return [list $group $slack $start $from_port]
}

# each buffer in the group of the worst endpoint that it serves
set groups {inputs sram {partition in} {partition out} scan outputs internal}
set classes {}
set summary {}
set mixed 0
set through_logic 0
set depth {}
set buses {}
foreach inst $buffers {
  lassign [served $inst] found logic
  if {![llength $found]} {
    fail "[$inst getName] reaches no endpoint"
  }
  incr through_logic $logic
  set worst ""
  set kinds {}
  foreach name $found {
    if {![dict exists $classes $name]} {
      if {![dict exists $endpoints $name]} {
        fail "[$inst getName] reaches $name, which has no timing check"
      }
      dict set classes $name [classify $name]
    }
    lassign [dict get $classes $name] group slack
    dict incr depth $name
    dict set kinds $group 1
    if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 1])} {
      set worst [list $group $slack $name]
    }
  }
  if {[dict size $kinds] > 1} {
    incr mixed
  }
  if {$worst eq ""} {
    fail "[$inst getName] serves no endpoint with a hold path"
  }
  lassign $worst group slack name
  lassign [dict get $classes $name] - - start from_port
  if {$from_port} {
    regsub {\[[0-9]+\]$} $start {} bus
    dict incr buses "$group $bus"
  } elseif {$group eq "scan"} {
    dict incr buses "scan register to register"
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict update summary $group entry {
    dict incr entry count
    dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $area}]
  }
}

# endpoints served, their worst slack and the buffers in front of each
dict for {name entry} $classes {
  lassign $entry group slack
  dict update summary $group record {
    dict lappend record slacks $slack
    dict lappend record stacks [dict get $depth $name]
  }
}

set bins {0 10 15 20 30 50 100}
proc bin {slack} {
  set index 0
  foreach edge $::bins {
    if {$slack < $edge} {
      return $index
    }
    incr index
  }
  return $index
}
set everywhere [lrepeat [expr {[llength $bins] + 1}] 0]
foreach pin [dict values $endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack < 1e20} {
    lset everywhere [bin $slack] [expr {[lindex $everywhere [bin $slack]] + 1}]
  }
}

set corner [lindex $::env(CORNERS) 0]
set lines {}
lappend lines "[$block getName] at $corner: [llength $buffers] hold buffers named $pattern\
  ($logged in the hold repairs' logs), worst hold slack [ps [sta::worst_slack -min]] ps"
lappend lines "  design      $design"
lappend lines "  parasitics  $parasitics"
lappend lines "  constraints $constraints"
lappend lines "  masters     [join [lmap {name count} $masters {list $count $name}] {, }]"
lappend lines "  $mixed buffers serve endpoints of more than one group and count in that of the worst;\
  $through_logic reach their endpoints through logic"
lappend lines [format "  %-14s %7s %10s %10s %10s  %s" group buffers "area um2" endpoints "worst ps" "buffers per endpoint"]
set total_count 0
set total_area 0.0
foreach group $groups {
  if {![dict exists $summary $group]} {
    continue
  }
  set entry [dict get $summary $group]
  set count [expr {[dict exists $entry count] ? [dict get $entry count] : 0}]
  set area [expr {[dict exists $entry area] ? [dict get $entry area] : 0.0}]
  set slacks [lsearch -all -inline -not [dict get $entry slacks] {}]
  set stacks [dict get $entry stacks]
  set worst [expr {[llength $slacks] ? [ps [tcl::mathfunc::min {*}$slacks]] : "-"}]
  set mean [format %.1f [expr {double([tcl::mathop::+ {*}$stacks]) / [llength $stacks]}]]
  lappend lines [format "  %-14s %7d %10.2f %10d %10s  %s, max %d" $group $count $area \
    [llength $stacks] $worst $mean [tcl::mathfunc::max {*}$stacks]]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
lappend lines [format "  %-14s %7d %10.2f" total $total_count $total_area]

lappend lines "  hold slack of the endpoints served, by group (ps), and of every endpoint"
set header [format "  %-14s" slack]
foreach group [concat $groups all] {
  if {$group eq "all" || [dict exists $summary $group]} {
    append header [format " %14s" $group]
  }
}
lappend lines $header
for {set index 0} {$index <= [llength $bins]} {incr index} {
  if {$index == 0} {
    set label "< [lindex $bins 0]"
  } elseif {$index == [llength $bins]} {
    set label ">= [lindex $bins end]"
  } else {
    set label "[lindex $bins [expr {$index - 1}]] to [lindex $bins $index]"
  }
  set row [format "  %-14s" $label]
  foreach group $groups {
    if {![dict exists $summary $group]} {
      continue
    }
    set count 0
    foreach slack [dict get $summary $group slacks] {
      if {$slack ne "" && [bin $slack] == $index} {
        incr count
      }
    }
    append row [format " %14d" $count]
  }
  append row [format " %14d" [lindex $everywhere $index]]
  lappend lines $row
}

lappend lines "  buffers by the input port or scan register that starts the worst path that they serve"
foreach {bus count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $buses] 0 19] {
  lappend lines [format "    %6d  %s" $count $bus]
}

set text [join $lines "\n"]
puts $text
if {[info exists ::env(HOLD_REPORT)]} {
  set channel [open $::env(HOLD_REPORT) a]
  puts $channel $text
  close $channel
}
