# Flat design of both levels for one mode and corner, for the flat timing, bus and clock
# reports

set corner [lindex $::env(CORNERS) 0]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set work [file normalize $::env(HES_FLOW_DIR)/../build/pnr]
set ::flat_instances {
  hes_lane {u_lane0 u_lane1 u_lane2 u_lane3}
  hes_policy {u_policy}
}

# Standard cells and SRAMs of the corner. The partitions come as netlists, so their views
# stay out.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {![regexp {/(hes_lane|hes_policy)_[a-z]+\.lib$} $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# The routed netlist and its parasitics where a level is routed, else its placed netlist
# with no parasitics and no clock tree. FLAT_FROM_LEVEL names another folder of a level's
# routed files, such as a copy kept while the level is being rebuilt.
set ::flat_levels {}
foreach level {hes_lane hes_policy guayas_hes} {
  set results $work/$level/results/asap7/$level/base
  if {[info exists ::env(FLAT_FROM_$level)]} {
    set results $::env(FLAT_FROM_$level)
  }
  if {[file exists $results/6_final.v] && [file exists $results/6_final.spef]} {
    dict set ::flat_levels $level [list routed $results/6_final.v $results/6_final.spef]
  } elseif {[file exists $work/$level/placed.v]} {
    dict set ::flat_levels $level [list placed $work/$level/placed.v ""]
  } else {
    error "no netlist of $level under $work/$level"
  }
  read_verilog [lindex [dict get $::flat_levels $level] 1]
}
link_design guayas_hes

# Parasitics of each routed level, a partition's once for every copy
dict for {level entry} $::flat_levels {
  lassign $entry stage netlist spef
  if {$stage ne "routed"} {
    continue
  }
  if {$level eq "guayas_hes"} {
    read_spef $spef
  } else {
    foreach instance [dict get $::flat_instances $level] {
      read_spef -path $instance $spef
    }
  }
}

# The port budgets count from the mean clock arrival, which is read on the parasitics.
set ::clock_tree_built 1
read_sdc [file normalize $::env(HES_FLOW_DIR)/../constraints/guayas_hes.$mode.sdc]

# The top's constraints do not name the partitions' SRAMs, so they get the corner's SRAM
# derates here, as in the partitions' own constraints.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
source [file normalize $::env(HES_FLOW_DIR)/../constraints/sram_corners.sdc]

set_propagated_clock [all_clocks]

# Registers of one partition copy, by their clock pins. Spare flops have their clock pins
# tied low and are left out.
proc partition_clock_pins {instance} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match $instance/* $name] && ![string match $instance/spare_g* $name]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of a partition copy that its clock port reaches without a tree: registers,
# SRAMs and clock gates
proc partition_clock_loads {instance} {
  get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"
}

# A partition read from its placement has no tree, and its clock net loads every register
# at once. Its clock pins are timed ideal, at the mean clock arrival and slew of the other
# registers, which is where the top's tree aims them.
set ::flat_ideal {}
dict for {level instances} $::flat_instances {
  if {[lindex [dict get $::flat_levels $level] 0] ne "routed"} {
    lappend ::flat_ideal {*}$instances
  }
}
if {[llength $::flat_ideal]} {
  set latency 0.0
  set slew 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[lsearch -exact $::flat_ideal [lindex [split [get_full_name $pin] /] 0]] >= 0} {
      continue
    }
    set latency [expr {$latency + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set slew [expr {$slew + [get_property $pin slew_max]}]
    incr count
  }
  set ::flat_ideal_latency [expr {$latency / $count}]
  set ::flat_ideal_slew [expr {$slew / $count}]
  foreach instance $::flat_ideal {
    set pins [concat [partition_clock_pins $instance] [partition_clock_loads $instance]]
    set_clock_latency $::flat_ideal_latency $pins
    set_assigned_transition $::flat_ideal_slew $pins
  }
}

# Mean clock arrival of a partition copy, midway between the late and early arrival at
# each register, from which its port budgets count
proc partition_mean_arrival {instance} {
  if {$instance in $::flat_ideal} {
    return $::flat_ideal_latency
  }
  set sum 0.0
  set pins [partition_clock_pins $instance]
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  expr {$sum / [llength $pins]}
}

# One line a level: where its netlist and parasitics came from
proc flat_sources {} {
  set lines {}
  dict for {level entry} $::flat_levels {
    lassign $entry stage netlist spef
    if {$stage eq "routed"} {
      lappend lines "  $level: routed netlist and extracted parasitics ($spef)"
    } else {
      lappend lines "  $level: placed netlist, no parasitics (wires count as zero), no clock tree"
    }
  }
  if {[llength $::flat_ideal]} {
    lappend lines "  clock pins of [join $::flat_ideal {, }] timed ideal at\
      [format %.1f $::flat_ideal_latency] ps and [format %.1f $::flat_ideal_slew] ps of slew,\
      the mean of the other registers"
  }
  join $lines "\n"
}
