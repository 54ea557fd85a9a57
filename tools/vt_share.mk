# Vt mix of every saved stage of each level's layout (laypnr), and the timing of a routed
# level with the cells that one stage made SLVT given back their flavour

# VT_BUILD is the build folder whose databases are read, and is never written; the stage
# lists and reports go to VT_DIR.
VT_BUILD ?= build
VT_DIR ?= build/vt
VT_CORES ?= 1
VT_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts \
  5_1_grt 5_2_route 5_3_fillcell 6_final

# The stage whose cells vt-revert-LEVEL gives back, and the flavour for the cells that
# the stage inserted
VT_REVERT_STAGE_hes_lane ?= 4_1_cts
VT_REVERT_STAGE_hes_policy ?= 4_1_cts
VT_REVERT_STAGE_guayas_hes ?= 5_1_grt
VT_NEW_FLAVOUR ?= RVT
VT_REVERT_FROM_hes_lane ?= scan_en
VT_REVERT_ABOVE_guayas_hes ?= 60
VT_PERIODS := 1000 909

# The stage whose repair vt-repair-start-LEVEL stops at: stage, hook variable, hook
VT_REPAIR_hes_lane ?= 4_1_cts POST_CTS_TCL flow/common/post_cts.tcl
VT_REPAIR_hes_policy ?= 4_1_cts POST_CTS_TCL flow/common/post_cts.tcl
VT_REPAIR_guayas_hes ?= 5_1_grt POST_GLOBAL_ROUTE_TCL flow/guayas_hes/post_global_route.tcl
VT_REPAIR_TO ?=

vt_results = $(VT_BUILD)/pnr/$1/results/asap7/$1/base
vt_stage_flow = $(if $(filter guayas_hes,$1),$(top_flow),$(call pnr_flow,$1))
vt_cells = $(foreach stage,$(VT_STAGES),$(VT_DIR)/$1/$(stage).cells)
vt_from = $(if $(VT_REVERT_FROM_$1),reverted_from_$(VT_REVERT_FROM_$1))
vt_above = $(if $(VT_REVERT_ABOVE_$1),reverted_above_$(VT_REVERT_ABOVE_$1))

.PHONY: vt-stages
vt-stages: $(foreach level,$(PNR_LEVELS),vt-stages-$(level))

# $1 level
define vt_level
.PHONY: vt-stages-$1 vt-revert-$1 vt-repair-start-$1
vt-stages-$1:
	@mkdir -p $(VT_DIR)/$1
	@for stage in $(VT_STAGES); do \
	  database=$(call vt_results,$1)/$$$$stage.odb; \
	  [ -f $$$$database ] || { echo "vt-stages-$1: no $$$$database"; exit 1; }; \
	  VT_DATABASE=$$$$database VT_CELLS=$(VT_DIR)/$1/$$$$stage.cells \
	    $(PNR_EXE) -threads $(VT_CORES) -no_splash -exit flow/vt_cells.tcl \
	    > $(VT_DIR)/$1/$$$$stage.log 2>&1 || { tail -5 $(VT_DIR)/$1/$$$$stage.log; exit 1; }; \
	done
	set -o pipefail; python3 flow/vt_share.py stages $1 $(call vt_cells,$1) | tee $(VT_DIR)/$1/stages.txt

# The runs read the routed database of build/pnr, as the layout flow left it, with
# VT_CORES threads. The top is
# timed against the partitions' own views (HANDOFF=1), as at sign-off, and its paths
# through the listed cells against the views that the flow's repair saw. VT_REVERT_FROM_LEVEL
# (a start pin) and VT_REVERT_ABOVE_LEVEL (a slack in ps) each add a list of the cells whose
# worst path there starts at that pin, or has that slack.
vt-revert-$1: vt-stages-$1
	@cmp $(call vt_results,$1)/6_final.odb $(call pnr_results,$1)/6_final.odb || \
	  { echo "vt-revert-$1: the routed database of $(VT_BUILD) is not the one in build/pnr"; exit 1; }
	set -o pipefail; python3 flow/vt_share.py revert $1 $(VT_REVERT_STAGE_$1) $(call vt_cells,$1) \
	  --new $(VT_NEW_FLAVOUR) --out $(VT_DIR)/$1/reverted.txt | tee $(VT_DIR)/$1/reverted_share.txt
	+$(call pnr_run,$1,$(PNR_ROOT)/flow/vt_paths.tcl) NUM_CORES=$(VT_CORES) RUN_LOG_NAME_STEM=6_8_vt_paths CORNERS=slow \
	  VT_SWAPPED=$(abspath $(VT_DIR)/$1/reverted.txt) VT_PATHS=$(abspath $(VT_DIR)/$1/paths.txt) > /dev/null
	set -o pipefail; python3 flow/vt_share.py paths $1 $(VT_DIR)/$1/paths.txt | tee $(VT_DIR)/$1/paths_summary.txt
	$(if $(VT_REVERT_FROM_$1),set -o pipefail; python3 flow/vt_share.py revert $1 $(VT_REVERT_STAGE_$1) \
	  $(call vt_cells,$1) --new $(VT_NEW_FLAVOUR) --paths $(VT_DIR)/$1/paths.txt --start $(VT_REVERT_FROM_$1) \
	  --out $(VT_DIR)/$1/$(call vt_from,$1).txt | tee $(VT_DIR)/$1/$(call vt_from,$1)_share.txt)
	$(if $(VT_REVERT_ABOVE_$1),set -o pipefail; python3 flow/vt_share.py revert $1 $(VT_REVERT_STAGE_$1) \
	  $(call vt_cells,$1) --new $(VT_NEW_FLAVOUR) --paths $(VT_DIR)/$1/paths.txt \
	  --slack-above $(VT_REVERT_ABOVE_$1) --out $(VT_DIR)/$1/$(call vt_above,$1).txt \
	  | tee $(VT_DIR)/$1/$(call vt_above,$1)_share.txt)
	@rm -f $(VT_DIR)/$1/timing.txt
	@for variant in routed reverted $(call vt_from,$1) $(call vt_above,$1); do \
	  list=$$$$([ $$$$variant = routed ] || echo $(abspath $(VT_DIR)/$1)/$$$$variant.txt); \
	  for mode in func shift; do for period in $(VT_PERIODS); do for corner in slow fast; do \
	    def=$$$$([ $$$$mode.$$$$period.$$$$corner = func.1000.slow ] && echo $(abspath $(VT_DIR)/$1)/$$$$variant.def); \
	    $(call pnr_run,$1,$(PNR_ROOT)/flow/vt_revert.tcl) NUM_CORES=$(VT_CORES) HANDOFF=1 CORNERS=$$$$corner \
	      RUN_LOG_NAME_STEM=6_8_vt_$$$${variant}_$$$${mode}_$$$${period}_$$$$corner CORE_PERIOD=$$$$period \
	      VT_MODE=$$$$mode VT_VARIANT=$$$$variant VT_REVERT=$$$$list VT_DEF=$$$$def \
	      VT_REPORT=$(abspath $(VT_DIR)/$1/timing.txt) > /dev/null || exit 1; \
	  done; done; done; \
	done
	@cat $(VT_DIR)/$1/timing.txt

# The stage runs again on a copy of build/pnr/LEVEL up to its hook's repair, whose starting
# paths it reports in its log.
vt-repair-start-$1:
	@mkdir -p $(VT_DIR)/$1/work
	rsync -a --delete --exclude '*.gds' $(call pnr_work,$1)/ $(abspath $(VT_DIR)/$1/work)/
	+$(call vt_stage_flow,$1) NUM_CORES=$(VT_CORES) WORK_HOME=$(abspath $(VT_DIR)/$1/work) do-$(word 1,$(VT_REPAIR_$1)) \
	  $(word 2,$(VT_REPAIR_$1))=$(PNR_ROOT)/flow/vt_repair_start.tcl VT_HOOK=$(PNR_ROOT)/$(word 3,$(VT_REPAIR_$1)) \
	  VT_REPAIR_TO='$(VT_REPAIR_TO)' > $(VT_DIR)/$1/repair_start.log 2>&1 || { tail -5 $(VT_DIR)/$1/repair_start.log; exit 1; }
	@sed -n '/^worst slack max/,/^wrote /p' $(VT_DIR)/$1/repair_start.log | grep -v '^wrote '
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call vt_level,$(level))))
