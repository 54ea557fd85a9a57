# After the clock tree: timing repair against the built tree

# Port budgets count from the mean clock arrival of the built tree, so the constraints
# are read again before the repair.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HES_FLOW_DIR)/common/constraints.sdc
report_clock_latency -digits 1

# Both corners are loaded, so hold is repaired at the fast one. A boundary path is held at
# the receiving partition's pin, whose view carries that partition's own hold check.
repair_timing_helper
detailed_placement
check_placement -verbose
