# The top level past placement on laypnr, flat timing, the bus plan figures and the clock
# report over both levels

include $(PNR_ROOT)/flow/guayas_hes/views.mk

top_work = $(call pnr_work,guayas_hes)
top_results = $(call pnr_results,guayas_hes)
top_hooks = $(PNR_ROOT)/tools/top_parasitics.tcl
top_flow = $(call pnr_flow,guayas_hes) $(pnr_tree_settings) LAYER_PARASITICS_FILE=$(top_hooks)
# FLAT_WORK moves the sessions' logs out of the top's own work folder, for a run on
# another folder's top (FLAT_FROM_guayas_hes).
top_script = $(call pnr_flow,guayas_hes) $(if $(FLAT_WORK),WORK_HOME=$(FLAT_WORK)) run RUN_SCRIPT=$(PNR_ROOT)/flow/$1.tcl \
  $(foreach level,$(PNR_LEVELS),$(if $(FLAT_FROM_$(level)),FLAT_FROM_$(level)=$(FLAT_FROM_$(level))))

# Timing views of the partitions for the top: copies that carry each partition's clock
# tree, with a stand-in where the view comes from a placement. $1 level, $2 corner
top_views = $(foreach level,$(PNR_PARTITIONS),$(foreach corner,$(PNR_CORNERS),$(top_work)/views/$(level)_$(corner).lib))
tree_reference = $(call pnr_work,$(TREE_REFERENCE))/$(TREE_REFERENCE)

define top_view
$(top_work)/views/$1_$2.lib: $(call pnr_work,$1)/$1_$2.lib $(tree_reference)_slow.lib \
  $(tree_reference)_$2.lib $(PNR_ROOT)/flow/guayas_hes/partition_view.py $(PNR_ROOT)/flow/guayas_hes/views.mk \
  $(PNR_ROOT)/flow/common.mk
	@mkdir -p $$(dir $$@)
	python3 $(PNR_ROOT)/flow/guayas_hes/partition_view.py $$< $$@ --latency $(PARTITION_TREE_LATENCY) \
	  --reference $(tree_reference)_slow.lib $(tree_reference)_$2.lib $(PARTITION_VIEW_BUDGET)
endef
$(foreach level,$(PNR_PARTITIONS),$(foreach corner,$(PNR_CORNERS),$(eval $(call top_view,$(level),$(corner)))))

$(call pnr_stamp,guayas_hes,1_synth): $(top_views)

# Repair, clock tree, routing, fill and the final report. The tree is built with the same
# laypnr options as the partitions' trees, from the values in the top's config.mk.
$(eval $(call pnr_stage,guayas_hes,3_4_place_resized,$(top_results)/3_3_place_gp.odb $(top_hooks),$(top_flow) do-3_4_place_resized))
$(eval $(call pnr_stage,guayas_hes,3_5_place_dp,$(top_results)/3_4_place_resized.odb $(top_hooks),$(top_flow) \
  do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call pnr_stage,guayas_hes,4_1_cts,$(top_results)/3_5_place_dp.odb $(top_hooks) \
  $(PNR_ROOT)/flow/guayas_hes/pre_cts.tcl $(PNR_ROOT)/flow/common/pre_cts.tcl $(PNR_ROOT)/flow/guayas_hes/post_cts.tcl \
  $(PNR_ROOT)/flow/common/constraints.sdc \
  $(PNR_ROOT)/constraints/guayas_hes.flow.sdc $(PNR_ROOT)/constraints/guayas_hes.func.sdc \
  $(pnr_constraints),$(top_flow) do-4_1_cts do-4_cts))
$(eval $(call pnr_stage,guayas_hes,5_1_grt,$(top_results)/4_1_cts.odb $(top_hooks) \
  $(PNR_ROOT)/flow/guayas_hes/post_global_route.tcl,$(top_flow) do-5_1_grt))
$(eval $(call pnr_stage,guayas_hes,5_2_route,$(top_results)/5_1_grt.odb $(top_hooks),$(top_flow) do-5_2_route))
$(eval $(call pnr_stage,guayas_hes,5_3_fillcell,$(top_results)/5_2_route.odb $(top_hooks),$(top_flow) \
  do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call pnr_stage,guayas_hes,6_final,$(top_results)/5_3_fillcell.odb $(top_hooks) \
  $(PNR_ROOT)/flow/guayas_hes/final_report.tcl $(PNR_ROOT)/flow/common/supply_pins.tcl,$(top_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

# routed timing, GDS, picture and clock report, as for the partitions
$(eval $(call pnr_route,guayas_hes))

# The merge takes the partitions' GDS, so it is redone when one of them changes.
$(call pnr_stamp,guayas_hes,6_3_gds): $(wildcard $(foreach level,$(PNR_PARTITIONS),$(call pnr_work,$(level))/final.gds))

# Netlist and parasitics of every level for the flat scripts: the routed ones where the
# level is routed, else the placed netlist alone.
top_levels = $(PNR_PARTITIONS) guayas_hes
top_level_files = $(foreach level,$(top_levels),$(firstword $(wildcard \
  $(call pnr_results,$(level))/6_final.v) $(call pnr_work,$(level))/placed.v) \
  $(wildcard $(call pnr_results,$(level))/6_final.spef))

# Flat timing over both levels at each grade, each mode and corner in a session of its own.
# Every session adds its part to the grade's report (flat_timing.txt at 1.0 GHz,
# flat_timing_g1100.txt at 1.1 GHz), and the target fails after the last one if any slack
# is negative or a session failed.
FLAT_TIMING_REPORT = $(PNR_ROOT)/build/pnr/flat_timing
FLAT_GRADES = 1000: 909:_g1100

.PHONY: flat-timing bus-report clock-report-flat

flat-timing: $(top_level_files) $(PNR_ROOT)/flow/flat_timing.tcl
	@status=0; for grade in $(FLAT_GRADES); do \
	  period=$${grade%%:*}; report=$(FLAT_TIMING_REPORT)$${grade#*:}.txt; rm -f $$report; \
	  for mode in func shift; do for corner in slow fast; do \
	    $(call top_script,flat_timing) RUN_LOG_NAME_STEM=7_1_flat_$${period}_$${mode}_$${corner} CORNERS=$$corner \
	      CORE_PERIOD=$$period FLAT_MODE=$$mode FLAT_REPORT=$$report || status=1; \
	  done; done; cat $$report; \
	done; exit $$status

# Figures of the bus plan from the flat design in func, at the core period of each grade:
# setup, the top's share of each stage and the routed wires at the slow corner, hold at
# the fast one. BUS_GRADES pairs each period (ps) with its report. The target fails after
# the last grade if a session failed or a stage is over its share.
BUS_GRADES = 1000:$(PNR_ROOT)/build/pnr/bus_report.txt 909:$(PNR_ROOT)/build/pnr/bus_report_g1100.txt
bus_reports = $(foreach grade,$(BUS_GRADES),$(lastword $(subst :, ,$(grade))))

bus-report: $(top_level_files) $(PNR_ROOT)/flow/bus_report.tcl $(PNR_ROOT)/flow/guayas_hes/flat_design.tcl
	@rm -f $(bus_reports)
	@status=0; for grade in $(BUS_GRADES); do \
	  period=$${grade%%:*}; report=$${grade#*:}; \
	  for corner in slow fast; do \
	    $(call top_script,bus_report) RUN_LOG_NAME_STEM=7_2_bus_$${period}_$${corner} CORNERS=$$corner \
	      CORE_PERIOD=$$period BUS_REPORT=$$report || status=1; \
	  done; \
	done; cat $(bus_reports); exit $$status

# Insertion delay and skew of clk and hclk over both levels, from the flat design at each
# corner, each in a session of its own. The target fails after the last one if any part
# is over its limit.
CLOCK_FLAT_REPORT = $(PNR_ROOT)/build/pnr/clock_report_flat.txt

clock-report-flat: $(top_level_files) $(PNR_ROOT)/flow/clock_report_flat.tcl
	@rm -f $(CLOCK_FLAT_REPORT)
	@status=0; for clock in clk hclk; do for corner in $(PNR_CORNERS); do \
	  $(call top_script,clock_report_flat) RUN_LOG_NAME_STEM=7_3_clock_flat_$${clock}_$${corner} \
	    CORNERS=$$corner CLOCK_NAME=$$clock CLOCK_REPORT=$(CLOCK_FLAT_REPORT) \
	    $(if $(CLOCK_INSERTION_LIMIT),CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT)) \
	    $(if $(CLOCK_SKEW_LIMIT),CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)) >/dev/null || status=1; \
	done; done; cat $(CLOCK_FLAT_REPORT); exit $$status

# Hand-off of the block for chip integration, in build/handoff. The views (LEF, Liberty
# at each corner, the constraints of each mode written out whole) of every level go into
# lef/, lib/ and sdc/, where the sign-off runs compare them with the committed copies in
# handoff/. The GDS of each level and the merged GDS, the routed netlists and the SPEF at
# each corner go into gds/, netlist/ and spef/, and make handoff compares them with the
# committed manifest.
HANDOFF_DIR = $(PNR_ROOT)/build/handoff
HANDOFF_MODES = func shift
# The constraints of each mode are written at each grade: LEVEL.MODE.sdc at 1.0 GHz and
# LEVEL_g1100.MODE.sdc at 1.1 GHz, from the same files with the grade's core period.
HANDOFF_GRADES = g1000 g1100
handoff_period_g1000 = 1000
handoff_period_g1100 = 909
handoff_suffix_g1000 =
handoff_suffix_g1100 = _g1100
HANDOFF_LARGE = gds netlist spef
handoff_levels = $(PNR_PARTITIONS) guayas_hes
handoff_view = python3 $(PNR_ROOT)/flow/handoff_view.py
handoff_gds = $(or $(PYTHON_EXE),python3) $(PNR_ROOT)/flow/handoff_gds.py
handoff_views = $(HANDOFF_DIR)/lef/$1.lef $(foreach corner,$(PNR_CORNERS),$(HANDOFF_DIR)/lib/$1_$(corner).lib) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$1$(handoff_suffix_$(grade)).$(mode).sdc))
handoff_spefs = $(foreach corner,$(PNR_CORNERS),$(HANDOFF_DIR)/spef/$1_$(corner).spef)

# The top's LEF and Liberty, each corner in a session of its own, timed against the
# partitions' own views (HANDOFF=1)
$(top_work)/handoff/guayas_hes.lef $(foreach corner,$(PNR_CORNERS),$(top_work)/handoff/guayas_hes_$(corner).lib) &: \
  $(top_work)/final.def $(PNR_ROOT)/flow/common/abstract.tcl $(pnr_views_of_guayas_hes)
	@mkdir -p $(top_work)/handoff
	@for corner in $(PNR_CORNERS); do \
	  $(call pnr_script,guayas_hes,abstract) HANDOFF=1 RUN_LOG_NAME_STEM=8_1_handoff_$$corner \
	    CORNERS=$$corner VIEWS_FROM=routed >/dev/null || exit 1; \
	  cp $(top_results)/guayas_hes_$$corner.lib $(top_work)/handoff/ || exit 1; \
	done
	cp $(top_results)/guayas_hes.lef $(top_work)/handoff/

# $1 level
define handoff_level
handoff_source_$1 = $(if $(filter guayas_hes,$1),$(top_work)/handoff,$(call pnr_work,$1))

$(HANDOFF_DIR)/lef/$1.lef: $$(handoff_source_$1)/$1.lef $(PNR_ROOT)/flow/handoff_view.py
	@mkdir -p $$(dir $$@)
	$(handoff_view) $$< $$@ --level $1

$(foreach corner,$(PNR_CORNERS),
$(HANDOFF_DIR)/lib/$1_$(corner).lib: $$(handoff_source_$1)/$1_$(corner).lib $(PNR_ROOT)/flow/handoff_view.py
	@mkdir -p $$(dir $$@)
	$(handoff_view) $$< $$@ --level $1
)

# each mode's constraints at each grade, with the parasitics read first so that the port
# delays refer to a register near the mean clock arrival
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/sdc/$1$(handoff_suffix_$(grade)).$(mode).sdc: $(call pnr_work,$1)/final.def \
  $(PNR_ROOT)/flow/common/handoff_sdc.tcl $(PNR_ROOT)/flow/handoff_view.py $(PNR_ROOT)/constraints/$1.$(mode).sdc \
  $(pnr_constraints)
	@mkdir -p $$(dir $$@) $(call pnr_work,$1)/handoff
	+$(call pnr_run,$1,$(PNR_ROOT)/flow/common/handoff_sdc.tcl) HANDOFF=1 \
	  RUN_LOG_NAME_STEM=8_2_handoff_$(mode)_$(grade) CORE_PERIOD=$(handoff_period_$(grade)) HANDOFF_MODE=$(mode) \
	  HANDOFF_SDC=$(call pnr_work,$1)/handoff/$1$(handoff_suffix_$(grade)).$(mode).sdc >/dev/null
	$(handoff_view) $(call pnr_work,$1)/handoff/$1$(handoff_suffix_$(grade)).$(mode).sdc $$@ --level $1
))

# The final report's extraction serves every corner, since the kit's extraction rules
# hold one process corner.
$$(call handoff_spefs,$1) &: $(call pnr_work,$1)/final.def
	@mkdir -p $$(dir $$@)
	$(foreach corner,$(PNR_CORNERS),cp $(call pnr_results,$1)/6_final.spef $(HANDOFF_DIR)/spef/$1_$(corner).spef;)

$(HANDOFF_DIR)/netlist/$1.v: $(call pnr_work,$1)/final.def
	@mkdir -p $$(dir $$@)
	cp $(call pnr_results,$1)/6_final.v $$@

.PHONY: views-$1
views-$1: $$(call handoff_views,$1)
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_level,$(level))))

# GDS without time stamps: each partition, the top alone with the partitions as empty
# cells, and the top merged with them
$(HANDOFF_DIR)/gds/%.gds: $(PNR_ROOT)/build/pnr/%/final.gds $(PNR_ROOT)/flow/handoff_gds.py
	@mkdir -p $(dir $@)
	$(handoff_gds) $< $@

$(HANDOFF_DIR)/gds/guayas_hes_top.gds: $(top_work)/final.gds $(PNR_ROOT)/flow/handoff_gds.py
	@mkdir -p $(dir $@)
	$(handoff_gds) $< $@ --empty $(PNR_PARTITIONS)

handoff_large = $(foreach level,$(handoff_levels),$(HANDOFF_DIR)/gds/$(level).gds \
  $(HANDOFF_DIR)/netlist/$(level).v $(call handoff_spefs,$(level))) $(HANDOFF_DIR)/gds/guayas_hes_top.gds

.PHONY: views handoff handoff-update
views: $(foreach level,$(handoff_levels),views-$(level))

handoff: views $(handoff_large) $(PNR_ROOT)/flow/handoff_manifest.py
	python3 $(PNR_ROOT)/flow/handoff_manifest.py --check $(PNR_ROOT)/handoff/MANIFEST $(HANDOFF_DIR) $(HANDOFF_LARGE)

# The committed views and the manifest are renewed only by hand, once a change to the
# layout is meant.
handoff-update: views $(handoff_large) $(PNR_ROOT)/flow/handoff_manifest.py
	@for kind in lef lib sdc; do mkdir -p $(PNR_ROOT)/handoff/$$kind; \
	  rm -f $(PNR_ROOT)/handoff/$$kind/*; cp $(HANDOFF_DIR)/$$kind/* $(PNR_ROOT)/handoff/$$kind/; done
	python3 $(PNR_ROOT)/flow/handoff_manifest.py --write $(PNR_ROOT)/handoff/MANIFEST $(HANDOFF_DIR) $(HANDOFF_LARGE)
