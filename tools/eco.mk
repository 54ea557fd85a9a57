# Metal-only change on the top's routed database, laypnr under OpenROAD-flow-scripts

# The project's Makefile passes its own stage scripts when it runs the stage in the
# trial's base tree.
ECO_SCRIPTS ?= $(PNR_ROOT)/flow/eco
ECO_CHANGE ?= $(ECO_SCRIPTS)/ready_reset.tcl
ECO_ROUTE ?= $(PNR_ROOT)/tools/eco_route.tcl
eco_work = $(top_work)/eco
eco_results = $(top_work)/results/asap7/guayas_hes/eco
eco_flow = $(top_flow) FLOW_VARIANT=eco
eco_stamp = $(top_work)/stamps/eco_$1.sum
eco_partition_gds = $(foreach level,$(PNR_PARTITIONS),$(call pnr_work,$(level))/final.gds)

# The change starts from the filled database that the final report reads, since that
# report adds the supply pins, and the final report then runs on the changed database as
# it does on the base.
$(call eco_stamp,change): $(top_work)/final.def $(ECO_SCRIPTS)/eco.tcl $(ECO_CHANGE) $(ECO_ROUTE) FORCE
	$(pnr_sum)

$(eco_results)/6_1_fill.odb: $(call eco_stamp,change)
	@mkdir -p $(eco_results)
	@rm -f $@
	@$(call pnr_clear_failed,$(eco_results))
	+$(eco_flow) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_START=$(top_results)/6_1_fill.odb ECO_CHANGE=$(ECO_CHANGE) ECO_ROUTE_TCL=$(ECO_ROUTE)
	@$(call pnr_check_failed,$(eco_results))
	@test -s $@
	cp $(top_results)/6_1_fill.sdc $(eco_results)/6_1_fill.sdc
	cp $(top_results)/6_1_fill.sdc $(eco_results)/6_final.sdc

# final report, extraction and timing at the slow and fast corners
$(eco_work)/final.def $(eco_work)/final.v $(eco_work)/final.spef &: $(eco_results)/6_1_fill.odb \
  $(PNR_ROOT)/flow/common/report_routed.tcl
	@$(call pnr_clear_failed,$(eco_results))
	+$(eco_flow) do-6_report
	@$(call pnr_check_failed,$(eco_results))
	+$(eco_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_routed.tcl RUN_LOG_NAME_STEM=6_2_routed_slow CORNERS=slow
	+$(eco_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_routed.tcl RUN_LOG_NAME_STEM=6_2_routed_fast CORNERS=fast
	@mkdir -p $(eco_work)
	cp $(eco_results)/6_final.v $(eco_work)/final.v
	cp $(eco_results)/6_final.spef $(eco_work)/final.spef
	cp $(eco_results)/6_final.def $(eco_work)/final.def

$(eco_work)/final.gds: $(eco_work)/final.def $(eco_partition_gds)
	+$(eco_flow) do-gds
	cp $(eco_results)/6_final.gds $@

.PHONY: eco-change
eco-change: $(eco_work)/final.def $(eco_work)/final.gds

# Flat timing and scan flush of the trial's changed top, with this tree's routed partitions,
# in the same sessions and testbench as the release's own runs. ECO_TRIAL_TOP is the base
# tree's eco variant, and every report and log goes to ECO_CHECKS. The flat script falls
# back on a placed netlist where a routed one is missing, so a missing file stops the target
# first, and each session's report must name the parasitics of ECO_TRIAL_TOP.
ECO_CHECKS ?= build/eco/checks
ECO_TRIAL_TOP ?= $(ECO_BASE)/build/pnr/guayas_hes/results/asap7/guayas_hes/eco
ECO_TRIAL_CHAINS ?= $(ECO_BASE)/build/pnr/guayas_hes/reports/asap7/guayas_hes/base/scan_chains.txt
eco_trial_netlists = $(ECO_TRIAL_TOP)/6_final.v $(call routed_netlist,hes_lane) $(call routed_netlist,hes_policy)

.PHONY: eco-flat-timing eco-scan-flush
eco-flat-timing:
	@for file in $(ECO_TRIAL_TOP)/6_final.v $(ECO_TRIAL_TOP)/6_final.spef; do \
	  test -s $$file || { echo "eco-flat-timing: no $$file"; exit 1; }; done
	@mkdir -p $(ECO_CHECKS)
	@status=0; $(MAKE) --no-print-directory flat-timing FLAT_FROM_guayas_hes=$(abspath $(ECO_TRIAL_TOP)) \
	  FLAT_WORK=$(abspath $(ECO_CHECKS))/flat FLAT_TIMING_REPORT=$(abspath $(ECO_CHECKS))/flat_timing || status=1; \
	for report in $(ECO_CHECKS)/flat_timing.txt $(ECO_CHECKS)/flat_timing_g1100.txt; do \
	  sessions=$$(grep -cF 'guayas_hes: routed netlist and extracted parasitics ($(abspath $(ECO_TRIAL_TOP))/6_final.spef)' $$report); \
	  echo "eco-flat-timing: $$report times $(ECO_TRIAL_TOP) in $$sessions of 4 sessions"; \
	  [ "$$sessions" = 4 ] || status=1; \
	done; exit $$status

eco-scan-flush:
	@for file in $(eco_trial_netlists) $(ECO_TRIAL_CHAINS); do \
	  test -s $$file || { echo "eco-scan-flush: no $$file"; exit 1; }; done
	$(call scan_flush,guayas_hes,$(ECO_CHECKS)/scan_flush,$(ECO_TRIAL_CHAINS),$(routed_blocks_guayas_hes),$(eco_trial_netlists))
