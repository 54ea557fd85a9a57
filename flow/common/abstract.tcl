# LEF and Liberty views of a partition for the top, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Views come from the routed database, or from the placement while the partition
# does not route yet, so that the top can be placed in the meantime.
set routed [expr {$::env(VIEWS_FROM) eq "routed"}]
if {$routed} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set source [open $::env(RESULTS_DIR)/6_final.sdc]
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
  set source [open $::env(RESULTS_DIR)/2_floorplan.sdc]
}

# The timing model would count the outside driver of the clock port into every arc, and
# its library is only loaded at the slow corner, so the views are written without it.
set constraints [open $::env(OBJECTS_DIR)/abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/abstract.sdc

# The flow's copy holds the SRAM derates of the slow and fast corners at once. The view
# is of the one corner in CORNERS, so its SRAMs take that corner's own.
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
source [file join $::env(HES_FLOW_DIR) .. constraints sram_corners.sdc]

if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
# VIEWS_DIR takes the views of a study away from the results folder, which the flow copies from.
set views_dir $::env(RESULTS_DIR)
if {[env_var_exists_and_non_empty VIEWS_DIR]} {
  set views_dir $::env(VIEWS_DIR)
  file mkdir $views_dir
}
write_timing_model -scene $corner $views_dir/$::env(DESIGN_NAME)_$corner.lib
# Each supply pin strap also gets a short box every 10 um along it, about the pitch of the
# top's straps that join it (9.4 um on M7 over the policy, 10.8 um on M6 over the lanes).
# The boxes add no metal. An analysis of the top that takes the partition's current at its
# pin shapes then takes it at every box along each strap, in the shares that the top's grid
# sets, and not at one point in each strap's middle: with the straps alone the top's static drop read 4.6% at the
# policy's middle, and 1.6% with the view of release 1.1, whose straps also had a sliver
# at each end. This session does not save the database, so the layout keeps its pins.
# The top's own view keeps its M9 straps as they are, where the chip's bumps land.
# For studies of the top's drop, SUPPLY_TAP_PITCH sets another pitch (um), and
# SUPPLY_TAP_POINTS names a file of points (net, x and y in um) that take the boxes
# instead, one centred on each. A point that lies on no strap of its net is an error.
set tap_pitch [ord::microns_to_dbu 10.0]
if {[env_var_exists_and_non_empty SUPPLY_TAP_PITCH]} {
  set tap_pitch [ord::microns_to_dbu $::env(SUPPLY_TAP_PITCH)]
  if {$tap_pitch <= 0} {
    error "SUPPLY_TAP_PITCH must be positive"
  }
}
set tap_points {}
if {[env_var_exists_and_non_empty SUPPLY_TAP_POINTS]} {
  set points_file [open $::env(SUPPLY_TAP_POINTS)]
  foreach line [split [read $points_file] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "unreadable line in $::env(SUPPLY_TAP_POINTS): $line"
    }
    lassign $line name x y
    dict lappend tap_points $name [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  }
  close $points_file
  if {[dict size $tap_points] == 0} {
    error "no points in $::env(SUPPLY_TAP_POINTS)"
  }
}
set tapped [expr {$::env(DESIGN_NAME) eq "guayas_hes" ? {} : {VDD VSS}}]
foreach name [dict keys $tap_points] {
  if {$name ni $tapped} {
    error "tap points of $name, which has no tapped straps"
  }
}

set block [ord::get_db_block]
foreach name $tapped {
  set taps 0
  set points [expr {[dict exists $tap_points $name] ? [dict get $tap_points $name] : {}}]
  set placed {}
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set along_x [expr {$x2 - $x1 > $y2 - $y1}]
      set width [expr {$along_x ? $y2 - $y1 : $x2 - $x1}]
      set start [expr {$along_x ? $x1 : $y1}]
      set end [expr {$along_x ? $x2 : $y2}]
      set starts {}
      if {$tap_points eq {}} {
        for {set at [expr {$start + $tap_pitch / 2}]} {$at + $width <= $end} {incr at $tap_pitch} {
          lappend starts $at
        }
      } else {
        foreach point $points {
          lassign $point x y
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set at [expr {($along_x ? $x : $y) - $width / 2}]
            lappend starts [expr {min(max($at, $start), $end - $width)}]
            lappend placed $point
          }
        }
      }
      foreach at $starts {
        if {$along_x} {
          odb::dbBox_create $pin $layer $at $y1 [expr {$at + $width}] $y2
        } else {
          odb::dbBox_create $pin $layer $x1 $at $x2 [expr {$at + $width}]
        }
        incr taps
      }
    }
  }
  set missed [expr {[llength [lsort -unique $points]] - [llength [lsort -unique $placed]]}]
  if {$missed > 0} {
    error "$missed tap points of $name lie on no $name strap"
  }
  puts "supply pin taps of $name: $taps"
}

write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
