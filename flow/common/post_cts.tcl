# After the clock tree: timing repair against it

# Port budgets count from the mean clock arrival of the built tree, so the constraints
# are read again before the repair.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HES_FLOW_DIR)/common/constraints.sdc
report_clock_latency -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
