# Worst setup path through each cell of VT_SWAPPED, timed as the layout flow times the level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the flow's constraints, scan_en free, as its repair saw them
set ::clock_tree_built 1
read_sdc $::env(HES_FLOW_DIR)/common/constraints.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set in [open $::env(VT_SWAPPED)]
set out [open $::env(VT_PATHS) w]
foreach line [split [string trim [read $in]] \n] {
  set name [lindex $line 0]
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {$outputs eq ""} {
    puts "vt_paths: no output pin on $name"
    exit 1
  }
  set path [lindex [find_timing_paths -through $outputs -path_delay max] 0]
  if {$path eq ""} {
    puts $out "$name - - untimed"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "$name $start $end [format %.1f [get_property $path slack]]"
}
close $in
close $out
