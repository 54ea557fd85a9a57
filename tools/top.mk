# The top level past placement on laypnr, flat timing, the bus plan figures and the clock
# report over both levels

include $(PNR_ROOT)/flow/guayas_hes/views.mk

top_work = $(call pnr_work,guayas_hes)
top_results = $(call pnr_results,guayas_hes)
top_hooks = $(PNR_ROOT)/tools/top_parasitics.tcl
top_flow = $(call pnr_flow,guayas_hes) $(pnr_tree_settings) LAYER_PARASITICS_FILE=$(top_hooks)
top_script = $(call pnr_flow,guayas_hes) run RUN_SCRIPT=$(PNR_ROOT)/flow/$1.tcl \
  $(foreach level,$(PNR_LEVELS),$(if $(FLAT_FROM_$(level)),FLAT_FROM_$(level)=$(FLAT_FROM_$(level))))

# Timing views of the partitions for the top: copies that carry each partition's clock
# tree, with a stand-in where the view comes from a placement. $1 level, $2 corner
top_views = $(foreach level,$(PNR_PARTITIONS),$(foreach corner,$(PNR_CORNERS),$(top_work)/views/$(level)_$(corner).lib))
tree_reference = $(call pnr_work,$(TREE_REFERENCE))/$(TREE_REFERENCE)

define top_view
$(top_work)/views/$1_$2.lib: $(call pnr_work,$1)/$1_$2.lib $(tree_reference)_slow.lib \
  $(tree_reference)_$2.lib $(PNR_ROOT)/flow/guayas_hes/partition_view.py $(PNR_ROOT)/flow/guayas_hes/views.mk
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
  $(PNR_ROOT)/flow/guayas_hes/pre_cts.tcl $(PNR_ROOT)/flow/guayas_hes/post_cts.tcl $(PNR_ROOT)/flow/common/constraints.sdc \
  $(PNR_ROOT)/constraints/guayas_hes.flow.sdc $(PNR_ROOT)/constraints/guayas_hes.func.sdc \
  $(pnr_constraints),$(top_flow) do-4_1_cts do-4_cts))
$(eval $(call pnr_stage,guayas_hes,5_1_grt,$(top_results)/4_1_cts.odb $(top_hooks) \
  $(PNR_ROOT)/flow/guayas_hes/post_global_route.tcl,$(top_flow) do-5_1_grt))
$(eval $(call pnr_stage,guayas_hes,5_2_route,$(top_results)/5_1_grt.odb $(top_hooks),$(top_flow) do-5_2_route))
$(eval $(call pnr_stage,guayas_hes,5_3_fillcell,$(top_results)/5_2_route.odb $(top_hooks),$(top_flow) \
  do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call pnr_stage,guayas_hes,6_final,$(top_results)/5_3_fillcell.odb $(top_hooks) \
  $(PNR_ROOT)/flow/guayas_hes/final_report.tcl,$(top_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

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

# Flat timing over both levels, each mode and corner in a session of its own. Every session
# adds its part to the report, and the target fails after the last one if any slack is
# negative or a session failed.
FLAT_TIMING_REPORT = $(PNR_ROOT)/build/pnr/flat_timing.txt

.PHONY: flat-timing bus-report clock-report-flat

flat-timing: $(top_level_files) $(PNR_ROOT)/flow/flat_timing.tcl
	@rm -f $(FLAT_TIMING_REPORT)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  $(call top_script,flat_timing) RUN_LOG_NAME_STEM=7_1_flat_$${mode}_$${corner} CORNERS=$$corner \
	    FLAT_MODE=$$mode FLAT_REPORT=$(FLAT_TIMING_REPORT) || status=1; \
	done; done; cat $(FLAT_TIMING_REPORT); exit $$status

# Figures of the bus plan from the flat design in func: setup and the routed wires at the
# slow corner, hold at the fast one
BUS_REPORT = $(PNR_ROOT)/build/pnr/bus_report.txt

bus-report: $(top_level_files) $(PNR_ROOT)/flow/bus_report.tcl
	@rm -f $(BUS_REPORT)
	@for corner in slow fast; do \
	  $(call top_script,bus_report) RUN_LOG_NAME_STEM=7_2_bus_$${corner} CORNERS=$$corner \
	    BUS_REPORT=$(BUS_REPORT) || exit 1; \
	done; cat $(BUS_REPORT)

# Insertion delay and skew of clk over both levels, from the flat design at the slow corner
CLOCK_FLAT_REPORT = $(PNR_ROOT)/build/pnr/clock_report_flat.txt

clock-report-flat: $(top_level_files) $(PNR_ROOT)/flow/clock_report_flat.tcl
	+$(call top_script,clock_report_flat) RUN_LOG_NAME_STEM=7_3_clock_flat CORNERS=slow \
	  CLOCK_REPORT=$(CLOCK_FLAT_REPORT) $(if $(CLOCK_INSERTION_LIMIT),CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT)) \
	  $(if $(CLOCK_SKEW_LIMIT),CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)); \
	status=$$?; cat $(CLOCK_FLAT_REPORT); exit $$status

# Hand-off views of the block for chip integration: the merged GDS, the top's LEF and its
# Liberty at each corner (each written in a session of its own, with the partitions' own
# views), every level's routed netlist and extracted parasitics, and the constraints of
# each mode written out whole. MANIFEST lists each file's hash and the commit.
HANDOFF_DIR = $(PNR_ROOT)/build/handoff
handoff_levels = guayas_hes $(PNR_PARTITIONS)

.PHONY: handoff
handoff: $(call pnr_work,guayas_hes)/final.gds $(call pnr_work,guayas_hes)/final.def \
  $(PNR_ROOT)/flow/common/abstract.tcl $(PNR_ROOT)/flow/guayas_hes/handoff_sdc.tcl
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for corner in $(PNR_CORNERS); do \
	  $(call pnr_script,guayas_hes,abstract) HANDOFF=1 RUN_LOG_NAME_STEM=8_1_handoff_$$corner \
	    CORNERS=$$corner VIEWS_FROM=routed >/dev/null || exit 1; \
	  cp $(top_results)/guayas_hes_$$corner.lib $(HANDOFF_DIR)/; \
	done
	cp $(top_results)/guayas_hes.lef $(HANDOFF_DIR)/
	@for mode in func shift; do \
	  $(call top_script,guayas_hes/handoff_sdc) HANDOFF=1 RUN_LOG_NAME_STEM=8_2_handoff_$$mode \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/guayas_hes.$$mode.sdc >/dev/null || exit 1; \
	done
	cp $(call pnr_work,guayas_hes)/final.gds $(HANDOFF_DIR)/guayas_hes.gds
	$(foreach level,$(handoff_levels),cp $(call pnr_results,$(level))/6_final.v $(HANDOFF_DIR)/$(level).v;)
	$(foreach level,$(handoff_levels),cp $(call pnr_results,$(level))/6_final.spef $(HANDOFF_DIR)/$(level).spef;)
	@cd $(HANDOFF_DIR) && { echo "# Guayas-HES hand-off views, commit $$(git -C $(PNR_ROOT) rev-parse --short HEAD)$$(git -C $(PNR_ROOT) diff --quiet HEAD || echo ' with local changes')"; \
	  sha256sum $$(ls | grep -v MANIFEST); } > MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST
