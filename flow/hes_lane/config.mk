# Lane partition, hardened once and placed four times

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = hes_lane
export PLATFORM = asap7
export SDC_FILE = $(HES_FLOW_DIR)/common/constraints.sdc

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(HES_FLOW_DIR)/common/parasitics.tcl

# floorplan: two rows of margin at the north and south edges keep the M5 straps off the pins
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 0 0.54 $(LANE_WIDTH) $(shell echo "$(LANE_HEIGHT) - 0.54" | bc)
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = $(HES_FLOW_DIR)/common/post_floorplan.tcl
export IO_CONSTRAINTS = $(HES_FLOW_DIR)/hes_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(HES_FLOW_DIR)/hes_lane/macros.tcl
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)

# The macros are placed by script. A halo for the macro placer would also become a soft
# blockage around every fixed macro.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(HES_FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(HES_FLOW_DIR)/hes_lane/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HES_FLOW_DIR)/common/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(HES_FLOW_DIR)/hes_lane/pins.tcl
export PLACE_DENSITY = 0.60

# Clock tree, LVT like the top's trunk. The root buffer is a BUFx4f, not the strongest
# size, so that the lane's own tree takes its share of the insertion delay. The top's tree
# balances the lane's registers with its own, so a lane tree with a BUFx16f root (mean
# 202 ps at SS) stretched the top's trunk to the lanes' clock pins to 251 to 260 ps
# derated, over its 241.5 ps. A BUFx4f root gave a mean of 240 ps and 247 ps at the
# latest register, within the lane's 294 ps.
export PRE_CTS_TCL = $(HES_FLOW_DIR)/common/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx4f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export CLOCK_SKEW_AIM = 25
export CLOCK_SLEW_AIM = 50

# Timing repair waits for POST_CTS_TCL, which reads the constraints again so that the
# port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HES_FLOW_DIR)/common/post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Design repair keeps slews 20% inside the Liberty limit, since hold buffers placed after
# it drove up to 379 ps at SS against the 320 ps limit.
export SLEW_MARGIN = 20

# final report, with the M5 straps that the top joins as the supply pins
export PRE_FINAL_REPORT_TCL = $(HES_FLOW_DIR)/common/supply_pins.tcl
export SUPPLY_PIN_LAYER = M5

# clock report limits (ps), the partition's 280 ps of insertion with the 5% late derate
export CLOCK_INSERTION_LIMIT = 294
export CLOCK_SKEW_LIMIT = 100
