# Constraints of one mode, written out whole for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets count from the mean clock arrival, read on the extracted parasitics.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HES_FLOW_DIR)/../constraints/$::env(DESIGN_NAME).$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
