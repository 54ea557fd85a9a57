# Top level: two lanes above and two mirrored lanes below the policy band, stations in
# the channels

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = guayas_hes
export PLATFORM = asap7
export SDC_FILE = $(HES_FLOW_DIR)/common/constraints.sdc

# libraries, with the placed partitions' views
partition_views = $(HES_FLOW_DIR)/../build/pnr/$1/$1
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(call partition_views,hes_lane).lef $(call partition_views,hes_policy).lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call partition_views,hes_lane)_slow.lib \
  $(call partition_views,hes_policy)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call partition_views,hes_lane)_fast.lib \
  $(call partition_views,hes_policy)_fast.lib

# floorplan: two rows of margin at the north edge keep the M7 straps off the pins
die_width := $(shell echo "$(WEST_CHANNEL) + 2 * $(LANE_WIDTH) + $(MIDDLE_CHANNEL) + $(EAST_CHANNEL)" | bc)
die_height := $(shell echo "$(NORTH_CHANNEL) + 2 * $(LANE_HEIGHT) + 2 * $(POLICY_CHANNEL) + $(POLICY_HEIGHT)" | bc)
export DIE_AREA = 0 0 $(die_width) $(die_height)
export CORE_AREA = 0 0 $(die_width) $(shell echo "$(die_height) - 0.54" | bc)
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M6
export IO_PLACER_V = M7
export POST_FLOORPLAN_TCL = $(HES_FLOW_DIR)/common/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HES_FLOW_DIR)/guayas_hes/macros.tcl
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)

# The partitions are placed by script. A halo for the macro placer would also become a
# soft blockage around every fixed partition.
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(HES_FLOW_DIR)/guayas_hes/regions.tcl
export TAPCELL_TCL = $(HES_FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(HES_FLOW_DIR)/guayas_hes/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HES_FLOW_DIR)/common/post_global_place.tcl
# The pin regions follow the placed partitions, so they are set only at pin placement.
export PRE_IO_PLACEMENT_TCL = $(HES_FLOW_DIR)/guayas_hes/pins.tcl
export PLACE_DENSITY = 0.60
