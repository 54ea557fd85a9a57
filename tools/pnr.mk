# Floorplan, placement, clock tree and routing of every level, laypnr under
# OpenROAD-flow-scripts

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PNR_ROOT)/flow/common.mk

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE = /usr/local/bin/laypnr
PICTURE_EXE = $(shell command -v openroad)
PNR_CORES = 4
PNR_NETLISTS ?= $(PNR_ROOT)/build/synth

PNR_LEVELS = hes_lane hes_policy guayas_hes
PNR_PARTITIONS = hes_lane hes_policy
PNR_CORNERS = slow fast typical

# DONT_USE_CELLS goes on the command line, since the platform overwrites it.
pnr_settings = FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS='$(HES_DONT_USE)'

# The partitions' trees are bounded in skew and slew by laypnr's own options, which the
# stock list of arguments lacks. The values come from the level's config.mk, where the
# flow's make expands them.
# Each $$$$ reaches the flow's make as one $, after the rules below have expanded it twice.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$$$$(CTS_BUF_LIST)} \
  -root_buf $$$$(CTS_ROOT_BUF) -sink_clustering_size $$$$(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $$$$(CTS_CLUSTER_DIAMETER) \
  -max_skew $$$$(CLOCK_SKEW_AIM) -max_slew $$$$(CLOCK_SLEW_AIM) \
  $$$$(if $$$$(CLOCK_BUFFER_DISTANCE),-distance_between_buffers $$$$(CLOCK_BUFFER_DISTANCE))
pnr_tree_settings = CTS_ARGS='$(PNR_CTS_ARGS)'

pnr_work = $(PNR_ROOT)/build/pnr/$1
pnr_results = $(call pnr_work,$1)/results/asap7/$1/base
pnr_logs = $(call pnr_work,$1)/logs/asap7/$1/base
pnr_stamp = $(call pnr_work,$1)/stamps/$2.sum
# One call of the flow's make runs its targets one after another, also under make -j:
# run in parallel, do-3_place copied 3_5_place_dp.odb before detailed placement had
# written it, and the clock tree was built on the old placement.
pnr_flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/$1/config.mk WORK_HOME=$(call pnr_work,$1) \
  SYNTH_NETLIST_FILES=$(PNR_NETLISTS)/$1/synth.v NUM_CORES=$(PNR_CORES) \
  $(pnr_settings) $(if $(filter $1,$(PNR_PARTITIONS)),$(pnr_tree_settings))
pnr_run = $(call pnr_flow,$1) run RUN_SCRIPT=$2
pnr_script = $(call pnr_run,$1,$(PNR_ROOT)/flow/common/$2.tcl)

# cell and macro views for the floorplan check
asap7_lef = $(FLOW_HOME)/platforms/asap7/lef
pnr_lefs = $(asap7_lef)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(asap7_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(asap7_lef)/fakeram_256x128.lef $(asap7_lef)/fakeram_256x64.lef
pnr_lefs_guayas_hes = $(foreach level,$(PNR_PARTITIONS),$(call pnr_work,$(level))/$(level).lef)

# scan scripts and the constraints shared by the levels
pnr_scan = $(wildcard $(PNR_ROOT)/flow/scan/*.tcl)
pnr_constraints = $(filter-out $(foreach level,$(PNR_LEVELS),%/$(level).func.sdc \
  %/$(level).shift.sdc %/$(level).flow.sdc),$(wildcard $(PNR_ROOT)/constraints/*.sdc))

# A stage's sum lists the hashes of its inputs and the settings. It is rewritten only
# when that list changes, so make redoes the stage only then.
define pnr_sum
@mkdir -p $(dir $@)
@{ echo '$(FLOW_HOME) $(HES_DONT_USE) $(pnr_tool_settings)'; sha256sum $(filter-out FORCE,$^); } >$@.new
@cmp -s $@.new $@ || mv $@.new $@
@rm -f $@.new
endef

# The flow saves a stage's database as STAGE-failed.odb when a step stops on an error.
# Such a file fails the stage even where the error itself was caught (by a hook, say),
# and one left by an earlier run is removed before the stage starts. $1 results folder
pnr_clear_failed = rm -f $1/*-failed.odb
pnr_check_failed = if ls $1/*-failed.odb 2>/dev/null; then \
  echo "$1: the flow left a failed database"; rm -f $@; exit 1; fi

# $1 level, $2 stage, $3 inputs, $4 what the stage runs
define pnr_stage
$(call pnr_stamp,$1,$2): $3 $$(pnr_settings_$1) FORCE
	$$(pnr_sum)

$(call pnr_results,$1)/$2.odb: $(call pnr_stamp,$1,$2)
	@$$(call pnr_clear_failed,$(call pnr_results,$1))
	+$4
	@$$(call pnr_check_failed,$(call pnr_results,$1))
endef

# $1 level
define pnr_level
pnr_settings_$1 = $(PNR_ROOT)/flow/common.mk $(PNR_ROOT)/flow/$1/config.mk \
  $(PNR_ROOT)/flow/common/plan.tcl $(PNR_ROOT)/flow/common/parasitics.tcl
pnr_pins_$1 = $(PNR_ROOT)/flow/$1/pins.tcl $(PNR_ROOT)/flow/common/bus_pins.tcl \
  $(wildcard $(PNR_ROOT)/flow/$1/pin_map.tcl)

# netlist and constraints into the flow's database
$(call pnr_stamp,$1,1_synth): $(PNR_NETLISTS)/$1/synth.v $(PNR_ROOT)/flow/common/constraints.sdc \
  $(PNR_ROOT)/constraints/$1.flow.sdc $(PNR_ROOT)/constraints/$1.func.sdc \
  $$(pnr_constraints) $$(pnr_views_of_$1) $$(pnr_settings_$1) FORCE
	$$(pnr_sum)

# A constraint that matches nothing is only a warning to the tool, so it stops the
# flow here.
$(call pnr_results,$1)/1_synth.odb: $(call pnr_stamp,$1,1_synth)
	@$$(call pnr_clear_failed,$(call pnr_results,$1))
	+$(call pnr_flow,$1) do-yosys do-1_synth
	@$$(call pnr_check_failed,$(call pnr_results,$1))
	@if grep -E 'WARNING STA-[0-9]+\].* not found' $(call pnr_logs,$1)/1_synth.log; then \
	  echo "$1: the constraints name objects that the netlist lacks"; rm -f $$@; exit 1; fi

# timing at the slow corner and the placed DEF, which the checks and pictures read
$(call pnr_stamp,$1,3_9_placed): $(call pnr_results,$1)/3_3_place_gp.odb \
  $(PNR_ROOT)/flow/common/report_placed.tcl $$(pnr_settings_$1) FORCE
	$$(pnr_sum)

$(call pnr_work,$1)/placed.def $(call pnr_work,$1)/placed.v &: $(call pnr_stamp,$1,3_9_placed)
	+$(call pnr_script,$1,report_placed) RUN_LOG_NAME_STEM=3_9_placed
	cp $(call pnr_results,$1)/3_place.def $$@
	cp $(call pnr_results,$1)/3_place.v $(call pnr_work,$1)/placed.v

.PHONY: place-$1 picture-$1 check-floorplan-$1 check-routed-$1
place-$1: $(call pnr_work,$1)/placed.def

picture-$1: $(PNR_ROOT)/runs/$1_placed.png

$(PNR_ROOT)/runs/$1_placed.png: $(call pnr_work,$1)/placed.def $(PNR_ROOT)/flow/common/picture.tcl
	+QT_QPA_PLATFORM=offscreen $(call pnr_script,$1,picture) OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_LOG_NAME_STEM=3_10_picture PICTURE_FILE=$$@ \
	  PICTURE_DEF=$(call pnr_results,$1)/3_place.def PICTURE_WIDTH=1000

check-floorplan-$1: $(call pnr_work,$1)/placed.def $$(pnr_lefs_$1)
	python3 $(PNR_ROOT)/flow/check_floorplan.py $1 $$< $(pnr_lefs) $$(pnr_lefs_$1)

check-routed-$1: $(call pnr_work,$1)/final.def $$(pnr_lefs_$1)
	python3 $(PNR_ROOT)/flow/check_floorplan.py --routed $1 $$< $(pnr_lefs) $$(pnr_lefs_$1)
endef

# Floorplan stages, then global placement without pins, pin placement and global
# placement with pins. $1 level
define pnr_stages
$(eval $(call pnr_stage,$1,2_1_floorplan,$(call pnr_results,$1)/1_synth.odb \
  $(PNR_ROOT)/flow/common/post_floorplan.tcl $(pnr_pins_$1) $(pnr_scan),$(call pnr_flow,$1) do-2_1_floorplan))
$(eval $(call pnr_stage,$1,2_2_floorplan_macro,$(call pnr_results,$1)/2_1_floorplan.odb \
  $(PNR_ROOT)/flow/$1/macros.tcl $(PNR_ROOT)/flow/common/sram.tcl \
  $(wildcard $(PNR_ROOT)/flow/$1/regions.tcl),$(call pnr_flow,$1) do-2_2_floorplan_macro))
$(eval $(call pnr_stage,$1,2_3_floorplan_tapcell,$(call pnr_results,$1)/2_2_floorplan_macro.odb \
  $(PNR_ROOT)/flow/common/tapcell.tcl $(PNR_ROOT)/flow/common/spares.tcl,$(call pnr_flow,$1) do-2_3_floorplan_tapcell))
$(eval $(call pnr_stage,$1,2_4_floorplan_pdn,$(call pnr_results,$1)/2_3_floorplan_tapcell.odb \
  $(PNR_ROOT)/flow/$1/pdn.tcl,$(call pnr_flow,$1) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call pnr_stage,$1,3_1_place_gp_skip_io,$(call pnr_results,$1)/2_4_floorplan_pdn.odb \
  $(PNR_ROOT)/flow/common/post_global_place.tcl $(pnr_scan),$(call pnr_flow,$1) do-3_1_place_gp_skip_io))
$(eval $(call pnr_stage,$1,3_2_place_iop,$(call pnr_results,$1)/3_1_place_gp_skip_io.odb \
  $(pnr_pins_$1),$(call pnr_flow,$1) do-3_2_place_iop))
$(eval $(call pnr_stage,$1,3_3_place_gp,$(call pnr_results,$1)/3_2_place_iop.odb,$(call pnr_flow,$1) do-3_3_place_gp))
endef

# Views of a partition for the top: its LEF and one Liberty file a corner, each written
# in a session of its own and copied to build/pnr/LEVEL. They come from the routed
# database, or from the placed one with PNR_VIEWS_FROM=placed.
PNR_VIEWS_FROM ?= routed
pnr_views_source = $(call pnr_work,$1)/$(if $(filter placed,$(PNR_VIEWS_FROM)),placed,final).def

define pnr_abstract
pnr_views_$1 = $(call pnr_work,$1)/$1.lef \
  $(foreach corner,$(PNR_CORNERS),$(call pnr_work,$1)/$1_$(corner).lib)

.PHONY: abstract-$1
abstract-$1: $$(pnr_views_$1)

$$(pnr_views_$1) &: $(call pnr_views_source,$1) $(PNR_ROOT)/flow/common/abstract.tcl
	+$(call pnr_script,$1,abstract) RUN_LOG_NAME_STEM=6_4_abstract_slow CORNERS=slow VIEWS_FROM=$(PNR_VIEWS_FROM)
	+$(call pnr_script,$1,abstract) RUN_LOG_NAME_STEM=6_4_abstract_fast CORNERS=fast VIEWS_FROM=$(PNR_VIEWS_FROM)
	+$(call pnr_script,$1,abstract) RUN_LOG_NAME_STEM=6_4_abstract_typical CORNERS=typical VIEWS_FROM=$(PNR_VIEWS_FROM)
	cp $(call pnr_results,$1)/$1.lef $(foreach corner,$(PNR_CORNERS), \
	  $(call pnr_results,$1)/$1_$(corner).lib) $(call pnr_work,$1)
endef

# Placement repair, clock tree, routing, fill and the final report of a partition, then
# its timing with extracted parasitics at each corner, its GDS and its clock report.

# $1 level
define pnr_route_stages
$(eval $(call pnr_stage,$1,3_4_place_resized,$(call pnr_results,$1)/3_3_place_gp.odb,$(call pnr_flow,$1) do-3_4_place_resized))
$(eval $(call pnr_stage,$1,3_5_place_dp,$(call pnr_results,$1)/3_4_place_resized.odb,$(call pnr_flow,$1) do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call pnr_stage,$1,4_1_cts,$(call pnr_results,$1)/3_5_place_dp.odb \
  $(PNR_ROOT)/flow/common/pre_cts.tcl $(PNR_ROOT)/flow/common/post_cts.tcl \
  $(PNR_ROOT)/flow/common/constraints.sdc $(PNR_ROOT)/constraints/$1.flow.sdc \
  $(PNR_ROOT)/constraints/$1.func.sdc $(pnr_constraints),$(call pnr_flow,$1) do-4_1_cts do-4_cts))
$(eval $(call pnr_stage,$1,5_1_grt,$(call pnr_results,$1)/4_1_cts.odb \
  $(wildcard $(PNR_ROOT)/flow/$1/global_route.tcl),$(call pnr_flow,$1) do-5_1_grt))
$(eval $(call pnr_stage,$1,5_2_route,$(call pnr_results,$1)/5_1_grt.odb,$(call pnr_flow,$1) do-5_2_route))
$(eval $(call pnr_stage,$1,5_3_fillcell,$(call pnr_results,$1)/5_2_route.odb,$(call pnr_flow,$1) \
  do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call pnr_stage,$1,6_final,$(call pnr_results,$1)/5_3_fillcell.odb \
  $(PNR_ROOT)/flow/common/supply_pins.tcl,$(call pnr_flow,$1) \
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
endef

# $1 level
define pnr_route
$(call pnr_stamp,$1,4_1_cts): private pnr_tool_settings = $(PNR_CTS_ARGS)

# timing of the routed design, one corner a session, and the DEF for sign-off
$(call pnr_stamp,$1,6_2_routed): $(call pnr_results,$1)/6_final.odb \
  $(PNR_ROOT)/flow/common/report_routed.tcl $$(pnr_settings_$1) FORCE
	$$(pnr_sum)

$(call pnr_work,$1)/final.def: $(call pnr_stamp,$1,6_2_routed)
	+$(call pnr_script,$1,report_routed) RUN_LOG_NAME_STEM=6_2_routed_slow CORNERS=slow
	+$(call pnr_script,$1,report_routed) RUN_LOG_NAME_STEM=6_2_routed_fast CORNERS=fast
	cp $(call pnr_results,$1)/6_final.def $$@

# GDS merged by KLayout from the final DEF and the cells' layouts
$(call pnr_stamp,$1,6_3_gds): $(call pnr_results,$1)/6_final.odb $$(pnr_settings_$1) FORCE
	$$(pnr_sum)

$(call pnr_work,$1)/final.gds: $(call pnr_stamp,$1,6_3_gds)
	+$(call pnr_flow,$1) do-gds
	cp $(call pnr_results,$1)/6_final.gds $$@

# Insertion delay and skew at the slow corner in func, and the slew of the clock tree at
# each corner and mode where the constraints limit it. Every session writes its part,
# and the target fails after the last one if any part is over its limit.
.PHONY: route-$1 gds-$1 clock-report-$1 picture-routed-$1
route-$1: $(call pnr_work,$1)/final.def

gds-$1: $(call pnr_work,$1)/final.gds

# picture of the routed layout, small enough to commit
picture-routed-$1: $(PNR_ROOT)/runs/$1_routed.png

$(PNR_ROOT)/runs/$1_routed.png: $(call pnr_work,$1)/final.def $(PNR_ROOT)/flow/common/picture.tcl
	+QT_QPA_PLATFORM=offscreen $(call pnr_script,$1,picture) OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_LOG_NAME_STEM=6_6_picture PICTURE_FILE=$$@ PICTURE_DEF=$$< PICTURE_WIDTH=400

# Hold buffers by the endpoints that they serve, at the fast and slow corners. The open
# OpenROAD reads the routed DEF, since laypnr writes a newer database schema.
.PHONY: hold-report-$1
hold-report-$1: $(call pnr_work,$1)/final.def $(PNR_ROOT)/flow/hold_report.tcl
	@rm -f $(call pnr_work,$1)/hold_report.txt
	@for corner in fast slow; do \
	  $(call pnr_run,$1,$(PNR_ROOT)/flow/hold_report.tcl) OPENROAD_EXE=$(PICTURE_EXE) \
	    RUN_LOG_NAME_STEM=6_7_hold_$$$$corner CORNERS=$$$$corner \
	    HOLD_REPORT=$(call pnr_work,$1)/hold_report.txt || exit 1; \
	done; cat $(call pnr_work,$1)/hold_report.txt

clock-report-$1: $(call pnr_work,$1)/final.def
	@rm -f $(call pnr_work,$1)/clock_report.txt
	@status=0; for mode in func shift; do for corner in slow fast typical; do \
	  $(call pnr_run,$1,$(PNR_ROOT)/flow/clock_report.tcl) RUN_LOG_NAME_STEM=6_5_clock_$$$${mode}_$$$${corner} \
	    CORNERS=$$$$corner CLOCK_MODE=$$$$mode CLOCK_REPORT=$(call pnr_work,$1)/clock_report.txt \
	    $(if $(CLOCK_INSERTION_LIMIT),CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT)) \
	    $(if $(CLOCK_SKEW_LIMIT),CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)) || status=1; \
	done; done; cat $(call pnr_work,$1)/clock_report.txt; exit $$$$status
endef

pnr_views_of_guayas_hes = $(foreach level,$(PNR_PARTITIONS),$(pnr_views_$(level)))

$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_abstract,$(level))))
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))
$(foreach level,$(PNR_LEVELS),$(call pnr_stages,$(level)))
$(foreach level,$(PNR_PARTITIONS),$(call pnr_route_stages,$(level)))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_route,$(level))))

# netlists from the synthesis rules, which keep a netlist whose inputs are unchanged
$(PNR_ROOT)/build/synth/%/synth.v: FORCE
	+$(MAKE) --no-print-directory -C $(PNR_ROOT) -f tools/synth.mk synth-$*

.PHONY: FORCE
FORCE:
