# Top level: two lanes above and two mirrored lanes below the policy band, stations in
# the channels

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = guayas_hes
export PLATFORM = asap7
export SDC_FILE = $(HES_FLOW_DIR)/common/constraints.sdc

# libraries, with the partitions' views. The layout reads copies that carry each
# partition's clock tree and input budget (partition_view.py, run by make). The top's
# own hand-off views are written with the partitions' own views (HANDOFF=1).
partition_views = $(HES_FLOW_DIR)/../build/pnr/$1/$1
timing_views = $(if $(HANDOFF),$(call partition_views,$1),$(HES_FLOW_DIR)/../build/pnr/guayas_hes/views/$1)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(call partition_views,hes_lane).lef $(call partition_views,hes_policy).lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call timing_views,hes_lane)_slow.lib \
  $(call timing_views,hes_policy)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call timing_views,hes_lane)_fast.lib \
  $(call timing_views,hes_policy)_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call timing_views,hes_lane)_typical.lib \
  $(call timing_views,hes_policy)_typical.lib
# Wire values: the partitions' settings. From the first repair on, the make rules of the
# layout tool add its reading of the extraction rules ("Tools").
export LAYER_PARASITICS_FILE = $(HES_FLOW_DIR)/common/parasitics.tcl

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

# clock tree: LVT buffers, as in the partitions, from the pins on the north edge
# The depth of the top's own tree sets where the tree builder puts the partitions' clock
# pins, since it balances their registers with the top's. With BUFx4 leaves and a slew
# aim of 40 ps the top's registers came out at a mean of 451 to 497 ps from one run to
# the next, and the trunk to the lanes' pins at 221 to 266 ps derated against 241.5. The
# stronger list and a slew aim of 55 ps, inside the 80 ps limit, gave 451 ps and 206 to
# 230 ps (run record "Closure at the 1.1 GHz grade").
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export CLOCK_SKEW_AIM = 25
export CLOCK_SLEW_AIM = 55

# The policy band leaves the tree no room for buffers across the middle of the die, and a
# branch from the west strip to both policy channels reached 139 ps of slew. No wire of the
# tree runs further than this between two of its cells.
export CLOCK_BUFFER_DISTANCE = 100

# Clock gates sized up and moved to their registers before the tree, and the sinks of clk
# split into a branch north and a branch south of the policy band
export PRE_CTS_TCL = $(HES_FLOW_DIR)/guayas_hes/pre_cts.tcl

# Timing repair waits for POST_CTS_TCL, which reads the constraints again so that the
# port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HES_FLOW_DIR)/guayas_hes/post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Global routing skips the flow's repair after it, whose design repair buffers every net
# into or over a partition for crosstalk, which no limit of ours asks for (7,471 buffers at
# the first routed top). POST_GLOBAL_ROUTE_TCL repairs timing alone on the routes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HES_FLOW_DIR)/guayas_hes/post_global_route.tcl

# final report, with the M9 straps as the supply pins
export PRE_FINAL_REPORT_TCL = $(HES_FLOW_DIR)/guayas_hes/final_report.tcl
export SUPPLY_PIN_LAYER = M9

# GDS: the partitions' routed layouts go into the merge. A partition that has not been
# routed yet stays an empty cell, which the merge then lets through by name.
partition_gds = $(wildcard $(foreach level,hes_lane hes_policy,$(HES_FLOW_DIR)/../build/pnr/$(level)/final.gds))
export ADDITIONAL_GDS = $(partition_gds)
export GDS_ALLOW_EMPTY = $(subst $(eval) ,|,$(strip fakeram.* $(foreach level,hes_lane hes_policy,\
  $(if $(filter %/$(level)/final.gds,$(partition_gds)),,$(level)))))

# clock report limits (ps): the plan's 535 ps over both levels with the 5% late derate
# is 562, under the specification's 590
export CLOCK_INSERTION_LIMIT = 590
export CLOCK_SKEW_LIMIT = 100

# the trunk's 230 ps share to each partition clock pin, derated
export CLOCK_TRUNK_LIMIT = 241.5
