# Before the final report: resistance of the mesh layers

# The platform gives M8 and M9 none, and the drop analysis of the final report stops on
# the top's mesh without it. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source $::env(HES_FLOW_DIR)/common/supply_pins.tcl
