# Wire values for estimates at every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, more than any routing layer. The partitions'
# clock nets are routed on M4 and M5 (about 20 ohm/um), so the tree is estimated on those.
set_wire_rc -clock -layers {M4 M5}
