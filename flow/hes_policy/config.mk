# Policy partition, the band across the middle of the block

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = hes_policy
export PLATFORM = asap7
export SDC_FILE = $(HES_FLOW_DIR)/common/constraints.sdc

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(HES_FLOW_DIR)/common/parasitics.tcl

# floorplan: two rows of margin at the north and south edges keep the M5 straps off the pins
export DIE_AREA = 0 0 $(POLICY_WIDTH) $(POLICY_HEIGHT)
export CORE_AREA = 0 0.54 $(POLICY_WIDTH) $(shell echo "$(POLICY_HEIGHT) - 0.54" | bc)
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = $(HES_FLOW_DIR)/common/post_floorplan.tcl
export IO_CONSTRAINTS = $(HES_FLOW_DIR)/hes_policy/pins.tcl
export MACRO_PLACEMENT_TCL = $(HES_FLOW_DIR)/hes_policy/macros.tcl
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)

# The macros are placed by script. A halo for the macro placer would also become a soft
# blockage around every fixed macro.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(HES_FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(HES_FLOW_DIR)/hes_policy/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HES_FLOW_DIR)/common/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(HES_FLOW_DIR)/hes_policy/pins.tcl
export PLACE_DENSITY = 0.70

# Clock tree, LVT like the top's trunk. The SRAM clock pins stay on the clock net, and the
# tree builder balances them with the registers. Clusters of 16 without BUFx4 leaves gave
# the shortest routed tree (259.5 ps against 291.7 ps with clusters of 24).
export PRE_CTS_TCL = $(HES_FLOW_DIR)/common/pre_cts.tcl
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export CLOCK_SKEW_AIM = 25
export CLOCK_SLEW_AIM = 60

# Timing repair waits for POST_CTS_TCL, which reads the constraints again so that the
# port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HES_FLOW_DIR)/common/post_cts.tcl
export SETUP_SLACK_MARGIN = 10

# With the spares in place, resp0_list[148] left the policy 29.9 ps after the mean clock
# arrival in flat timing at FF, against the 30 ps hold budget, so hold repair keeps 20 ps.
export HOLD_SLACK_MARGIN = 20

# Design repair keeps slews 20% inside the Liberty limit, since hold buffers placed after
# it drove up to 379 ps at SS against the 320 ps limit.
export SLEW_MARGIN = 20

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(HES_FLOW_DIR)/hes_policy/global_route.tcl

# final report, with the M6 straps that the top joins as the supply pins
export PRE_FINAL_REPORT_TCL = $(HES_FLOW_DIR)/common/supply_pins.tcl
export SUPPLY_PIN_LAYER = M6

# clock report limits (ps), the partition's 280 ps of insertion with the 5% late derate
export CLOCK_INSERTION_LIMIT = 294
export CLOCK_SKEW_LIMIT = 100
