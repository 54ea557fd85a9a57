# Floorplan and placement of every level, laypnr under OpenROAD-flow-scripts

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

pnr_work = $(PNR_ROOT)/build/pnr/$1
pnr_results = $(call pnr_work,$1)/results/asap7/$1/base
pnr_logs = $(call pnr_work,$1)/logs/asap7/$1/base
pnr_stamp = $(call pnr_work,$1)/stamps/$2.sum
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/$1/config.mk WORK_HOME=$(call pnr_work,$1) \
  SYNTH_NETLIST_FILES=$(PNR_NETLISTS)/$1/synth.v NUM_CORES=$(PNR_CORES) \
  $(pnr_settings)
pnr_script = $(call pnr_flow,$1) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/$2.tcl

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
@{ echo "$(FLOW_HOME) $(HES_DONT_USE)"; sha256sum $(filter-out FORCE,$^); } >$@.new
@cmp -s $@.new $@ || mv $@.new $@
@rm -f $@.new
endef

# $1 level, $2 stage, $3 inputs, $4 what the stage runs
define pnr_stage
$(call pnr_stamp,$1,$2): $3 $$(pnr_settings_$1) FORCE
	$$(pnr_sum)

$(call pnr_results,$1)/$2.odb: $(call pnr_stamp,$1,$2)
	+$4
endef

# $1 level
define pnr_level
pnr_settings_$1 = $(PNR_ROOT)/flow/common.mk $(PNR_ROOT)/flow/$1/config.mk \
  $(PNR_ROOT)/flow/common/plan.tcl
pnr_pins_$1 = $(PNR_ROOT)/flow/$1/pins.tcl $(PNR_ROOT)/flow/common/bus_pins.tcl

# netlist and constraints into the flow's database
$(call pnr_stamp,$1,1_synth): $(PNR_NETLISTS)/$1/synth.v $(PNR_ROOT)/flow/common/constraints.sdc \
  $(PNR_ROOT)/constraints/$1.flow.sdc $(PNR_ROOT)/constraints/$1.func.sdc \
  $$(pnr_constraints) $$(pnr_views_of_$1) $$(pnr_settings_$1) FORCE
	$$(pnr_sum)

# A constraint that matches nothing is only a warning to the tool, so it stops the
# flow here.
$(call pnr_results,$1)/1_synth.odb: $(call pnr_stamp,$1,1_synth)
	+$(call pnr_flow,$1) do-yosys do-1_synth
	@if grep -E 'WARNING STA-[0-9]+\].* not found' $(call pnr_logs,$1)/1_synth.log; then \
	  echo "$1: the constraints name objects that the netlist lacks"; rm -f $$@; exit 1; fi

# timing at the slow corner and the placed DEF, which the checks and pictures read
$(call pnr_stamp,$1,3_9_placed): $(call pnr_results,$1)/3_3_place_gp.odb \
  $(PNR_ROOT)/flow/common/report_placed.tcl $$(pnr_settings_$1) FORCE
	$$(pnr_sum)

$(call pnr_work,$1)/placed.def: $(call pnr_stamp,$1,3_9_placed)
	+$(call pnr_script,$1,report_placed) RUN_LOG_NAME_STEM=3_9_placed
	cp $(call pnr_results,$1)/3_place.def $$@

.PHONY: place-$1 picture-$1 check-floorplan-$1
place-$1: $(call pnr_work,$1)/placed.def

picture-$1: $(PNR_ROOT)/runs/$1_placed.png

$(PNR_ROOT)/runs/$1_placed.png: $(call pnr_work,$1)/placed.def $(PNR_ROOT)/flow/common/picture.tcl
	+QT_QPA_PLATFORM=offscreen $(call pnr_script,$1,picture) OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_LOG_NAME_STEM=3_10_picture PICTURE_FILE=$$@

check-floorplan-$1: $(call pnr_work,$1)/placed.def $$(pnr_lefs_$1)
	python3 $(PNR_ROOT)/flow/check_floorplan.py $1 $$< $(pnr_lefs) $$(pnr_lefs_$1)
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
  $(PNR_ROOT)/flow/common/tapcell.tcl,$(call pnr_flow,$1) do-2_3_floorplan_tapcell))
$(eval $(call pnr_stage,$1,2_4_floorplan_pdn,$(call pnr_results,$1)/2_3_floorplan_tapcell.odb \
  $(PNR_ROOT)/flow/$1/pdn.tcl,$(call pnr_flow,$1) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call pnr_stage,$1,3_1_place_gp_skip_io,$(call pnr_results,$1)/2_4_floorplan_pdn.odb \
  $(PNR_ROOT)/flow/common/post_global_place.tcl $(pnr_scan),$(call pnr_flow,$1) do-3_1_place_gp_skip_io))
$(eval $(call pnr_stage,$1,3_2_place_iop,$(call pnr_results,$1)/3_1_place_gp_skip_io.odb \
  $(pnr_pins_$1),$(call pnr_flow,$1) do-3_2_place_iop))
$(eval $(call pnr_stage,$1,3_3_place_gp,$(call pnr_results,$1)/3_2_place_iop.odb,$(call pnr_flow,$1) do-3_3_place_gp))
endef

# Views of a placed partition for the top: its LEF and one Liberty file a corner, each
# written in a session of its own and copied to build/pnr/LEVEL.
define pnr_abstract
pnr_views_$1 = $(call pnr_work,$1)/$1.lef \
  $(foreach corner,$(PNR_CORNERS),$(call pnr_work,$1)/$1_$(corner).lib)

.PHONY: abstract-$1
abstract-$1: $$(pnr_views_$1)

$$(pnr_views_$1) &: $(call pnr_work,$1)/placed.def $(PNR_ROOT)/flow/common/abstract.tcl
	+$(call pnr_script,$1,abstract) RUN_LOG_NAME_STEM=3_11_abstract_slow CORNERS=slow
	+$(call pnr_script,$1,abstract) RUN_LOG_NAME_STEM=3_11_abstract_fast CORNERS=fast
	+$(call pnr_script,$1,abstract) RUN_LOG_NAME_STEM=3_11_abstract_typical CORNERS=typical
	cp $(call pnr_results,$1)/$1.lef $(foreach corner,$(PNR_CORNERS), \
	  $(call pnr_results,$1)/$1_$(corner).lib) $(call pnr_work,$1)
endef

pnr_views_of_guayas_hes = $(foreach level,$(PNR_PARTITIONS),$(pnr_views_$(level)))

$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_abstract,$(level))))
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))
$(foreach level,$(PNR_LEVELS),$(call pnr_stages,$(level)))

# netlists from the synthesis rules, which keep a netlist whose inputs are unchanged
$(PNR_ROOT)/build/synth/%/synth.v: FORCE
	+$(MAKE) --no-print-directory -C $(PNR_ROOT) -f tools/synth.mk synth-$*

.PHONY: FORCE
FORCE:
