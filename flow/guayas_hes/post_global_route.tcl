# After global routing: timing repair on the global routes, without the flow's design repair

# The flow's own repair at this stage is turned off (SKIP_INCREMENTAL_REPAIR), because its
# design repair buffers every net into or over a partition. Setup and hold are repaired
# here on the routes' parasitics, and the nets that the repair touches are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
