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
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
