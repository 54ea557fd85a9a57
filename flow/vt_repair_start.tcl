# Stands in for a stage's hook: runs the hook up to its timing repair, reports the paths
# that the repair starts from, and stops the stage there. Run it on a copy of the build,
# since the stage writes no database.

rename repair_timing_helper repair_timing_of_flow

proc repair_timing_helper {args} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1

  # the repair counts an endpoint as failing within its setup margin
  set margin $::env(SETUP_SLACK_MARGIN)
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  puts "endpoints within the setup margin of $margin ps: [llength $paths]"
  set pins {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    dict incr pins [regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {}]
  }
  puts "  by pin name: $pins"

  report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end -digits 1
  if {[info exists ::env(VT_REPAIR_TO)] && $::env(VT_REPAIR_TO) ne ""} {
    report_checks -path_delay max -digits 1 -fields {cap fanout} -to [get_pins $::env(VT_REPAIR_TO)]
  } else {
    report_checks -path_delay max -digits 1 -fields {cap fanout}
  }
  exit 0
}

source $::env(VT_HOOK)
