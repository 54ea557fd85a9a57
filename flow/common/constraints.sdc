# The flow reads a copy of its SDC from the build folder, so the level's layout
# constraints are sourced from the project, where the files that they source lie.
source [file join $::env(HES_FLOW_DIR) .. constraints $::env(DESIGN_NAME).flow.sdc]
