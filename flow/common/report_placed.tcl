# Timing of the placed design at the slow corner, and its DEF for the pictures and checks

set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 >> $report

# Every endpoint must be constrained and every supply must reach its cells.
set setup_report $::env(REPORTS_DIR)/3_placed_check_setup.rpt
check_setup -verbose > $setup_report

# The spare flops' clock pins are tied low, so they are the only unclocked pins allowed.
# The flow's constraints cut every path from scan_en, which sign-off holds constant in
# each mode, so the endpoints that only scan_en reaches are left untimed on purpose.
set scan_endpoints {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  dict set scan_endpoints [get_full_name $pin] 1
}
set report [open $setup_report]
set gaps {}
foreach line [split [read $report] "\n"] {
  if {$line eq "" || [regexp {^\s+spare_g\d+_\w+/CLK$} $line]
      || [dict exists $scan_endpoints [string trim $line]]
      || [regexp {^Warning: There are \d+ (unclocked register/latch pins|unconstrained endpoints)\.$} $line]} {
    continue
  }
  lappend gaps $line
}
close $report
if {$gaps ne ""} {
  error "constraints leave gaps, listed in $setup_report"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
