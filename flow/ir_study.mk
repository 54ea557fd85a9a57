# The top's static drop against the partitions' view model

IR_STUDY_DIR := build/ir_study
IR_STUDY_VARIANTS := straps tap5 tap10 tap20 crossings
IR_STUDY_CONFIGS := guayas_hes guayas_hes_g1100
IR_STUDY_JOBS ?= 2
IR_STUDY_TOP_DEF := build/pnr/guayas_hes/final.def
IR_STUDY_INSTANCES := u_lane0=hes_lane.N u_lane1=hes_lane.N u_lane2=hes_lane.FS u_lane3=hes_lane.FS u_policy=hes_policy.N
ir_study_points = $(IR_STUDY_DIR)/crossings/points
ir_study_view_lefs = $(foreach level,$(PNR_PARTITIONS),--lef $(level)=build/pnr/$(level)/$(level).lef)

# View settings of each variant. tap10 has none, so its views are the release's, and
# a pitch longer than any strap leaves the straps alone. $1 level
ir_study_settings_straps = SUPPLY_TAP_PITCH=1000
ir_study_settings_tap5 = SUPPLY_TAP_PITCH=5
ir_study_settings_tap10 =
ir_study_settings_tap20 = SUPPLY_TAP_PITCH=20
ir_study_settings_crossings = SUPPLY_TAP_POINTS=$(abspath $(ir_study_points))/$1.points
ir_study_inputs_crossings = $(ir_study_points)/$1.points

.PHONY: ir-study ir-study-views ir-study-runs ir-study-report ir-study-check ir-study-default-check

ir-study:
	@$(MAKE) --no-print-directory ir-study-views ir-study-default-check
	@$(MAKE) --no-print-directory -k -j $(IR_STUDY_JOBS) ir-study-runs; status=$$?; \
	$(MAKE) --no-print-directory ir-study-report || status=1; \
	exit $$status

# The study takes the layouts as they stand and never rebuilds them: each sum lists the
# hashes of the files it reads, and is rewritten only when one of them changes.
# $1 sum name, $2 files
define ir_study_sum
$(IR_STUDY_DIR)/inputs/$1.sum: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $2 > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

$(eval $(call ir_study_sum,top,$(IR_STUDY_TOP_DEF) $(foreach level,$(PNR_PARTITIONS),build/pnr/$(level)/$(level).lef)))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call ir_study_sum,$(level),$(addprefix $(call pnr_results,$(level))/,\
  6_final.odb 6_final.sdc 6_final.spef))))

# The partitions' own sign-off runs and the GDS they were run on, taken into the study,
# so that a sign-off that rewrites them meanwhile changes no run of the study. The top's
# run takes a partition's power from its report only where the report names that GDS.
# IR_STUDY_PARTITION_BUILD is the build folder they come from. $1 level, $2 grade suffix
IR_STUDY_PARTITION_BUILD ?= build

define ir_study_partition
$(IR_STUDY_DIR)/partitions/$1$2/report.json: $(IR_STUDY_DIR)/partitions/$1/final.gds FORCE
	@python3 flow/ir_study.py snapshot --report $(IR_STUDY_PARTITION_BUILD)/signoff/$1$2/report.json \
	  --gds $$< --out $$(dir $$@)
endef

define ir_study_partition_gds
$(IR_STUDY_DIR)/partitions/$1/final.gds: FORCE
	@mkdir -p $$(dir $$@)
	@cmp -s $(IR_STUDY_PARTITION_BUILD)/pnr/$1/final.gds $$@ || cp $(IR_STUDY_PARTITION_BUILD)/pnr/$1/final.gds $$@
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call ir_study_partition_gds,$(level)))\
  $(eval $(call ir_study_partition,$(level),))$(eval $(call ir_study_partition,$(level),_g1100)))
ir_study_reports = $(foreach level,$(PNR_PARTITIONS),$(IR_STUDY_DIR)/partitions/$(level)$1/report.json)

# The union over the instances of each partition, since one view serves them all.
$(foreach level,$(PNR_PARTITIONS),$(ir_study_points)/$(level).points) &: $(IR_STUDY_DIR)/inputs/top.sum flow/ir_study.py
	python3 flow/ir_study.py crossings $(IR_STUDY_TOP_DEF) $(ir_study_view_lefs) --out $(ir_study_points)

# Views of one variant, written beside the flow's results and not over them. $1 variant, $2 level
define ir_study_view
$(IR_STUDY_DIR)/$1/$2.lef: $(IR_STUDY_DIR)/inputs/$2.sum $(PNR_ROOT)/flow/common/abstract.tcl \
  $(call ir_study_inputs_$1,$2)
	+$(call pnr_script,$2,abstract) RUN_LOG_NAME_STEM=ir_study_$1 CORNERS=typical VIEWS_FROM=routed \
	  VIEWS_DIR=$(abspath $(IR_STUDY_DIR)/$1) LOG_DIR=$(abspath $(IR_STUDY_DIR)/$1/logs/$2) \
	  OBJECTS_DIR=$(abspath $(IR_STUDY_DIR)/$1/objects/$2) $(call ir_study_settings_$1,$2)
endef

# The top's ir check alone on one variant's views. A run whose drop is over the limit
# still counts, since the report reads its figures; one that ends in error does not.
# $1 variant, $2 configuration
define ir_study_run
$(IR_STUDY_DIR)/$1/$2.toml: signoff/$2.toml flow/ir_study.py
	python3 flow/ir_study.py config $$< $(foreach level,$(PNR_PARTITIONS),--lef $(level)=$(IR_STUDY_DIR)/$1/$(level).lef \
	  --report $(level)=$(IR_STUDY_DIR)/partitions/$(level)$(subst guayas_hes,,$2)/report.json \
	  --gds $(level)=$(IR_STUDY_DIR)/partitions/$(level)/final.gds) --out $$@

.PHONY: ir-run-$1$(subst guayas_hes,,$2)
ir-run-$1$(subst guayas_hes,,$2): $(IR_STUDY_DIR)/$1/$2.toml $(foreach level,$(PNR_PARTITIONS),$(IR_STUDY_DIR)/$1/$(level).lef) \
  $(call ir_study_reports,$(subst guayas_hes,,$2))
	@mkdir -p build/signoff
	@$$(SIGNOFF) run $$< --only ir -j $$(SIGNOFF_CORES) --out build/signoff/ir.$1$(subst guayas_hes,,$2) \
	  > build/signoff/ir.$1$(subst guayas_hes,,$2).log 2>&1; status=$$$$?; \
	echo "ir.$1$(subst guayas_hes,,$2): $$$$(tail -1 build/signoff/ir.$1$(subst guayas_hes,,$2).log)"; [ $$$$status -le 1 ]
endef

$(foreach variant,$(IR_STUDY_VARIANTS),$(foreach level,$(PNR_PARTITIONS),\
  $(eval $(call ir_study_view,$(variant),$(level)))))
$(foreach variant,$(IR_STUDY_VARIANTS),$(foreach config,$(IR_STUDY_CONFIGS),\
  $(eval $(call ir_study_run,$(variant),$(config)))))

# The partitions' own runs feed each strap over its whole length. These feed it at the
# crossings alone, as the top does: the lane once at the crossings of its north copies
# and once at those of its south ones, which are mirrored. $1 level.orientation, $2 grade suffix
IR_STUDY_FEEDS := hes_lane.N hes_lane.FS hes_policy.N
ir_study_feed_layer_hes_lane = M5
ir_study_feed_layer_hes_policy = M6
ir_study_feed_run = ir.feed_$(subst .,_,$1)$2

define ir_study_feed
$(IR_STUDY_DIR)/feeds/$1$2.toml: signoff/$(basename $1)$2.toml $(ir_study_points)/$1.points flow/ir_study.py
	python3 flow/ir_study.py config $$< --sources $(ir_study_points)/$1.points \
	  --source-layer $(ir_study_feed_layer_$(basename $1)) --out $$@

.PHONY: ir-run-feed-$1$2
ir-run-feed-$1$2: $(IR_STUDY_DIR)/feeds/$1$2.toml
	@mkdir -p build/signoff
	@$$(SIGNOFF) run $$< --only ir -j $$(SIGNOFF_CORES) --out build/signoff/$(call ir_study_feed_run,$1,$2) \
	  > build/signoff/$(call ir_study_feed_run,$1,$2).log 2>&1; status=$$$$?; \
	echo "$(call ir_study_feed_run,$1,$2): $$$$(tail -1 build/signoff/$(call ir_study_feed_run,$1,$2).log)"; [ $$$$status -le 1 ]
endef

$(foreach feed,$(IR_STUDY_FEEDS),$(eval $(call ir_study_feed,$(feed),))$(eval $(call ir_study_feed,$(feed),_g1100)))

ir-study-views: $(foreach variant,$(IR_STUDY_VARIANTS),$(foreach level,$(PNR_PARTITIONS),$(IR_STUDY_DIR)/$(variant)/$(level).lef))

ir-study-runs: $(foreach variant,$(IR_STUDY_VARIANTS),$(foreach config,$(IR_STUDY_CONFIGS),ir-run-$(variant)$(subst guayas_hes,,$(config)))) \
  $(foreach feed,$(IR_STUDY_FEEDS),ir-run-feed-$(feed) ir-run-feed-$(feed)_g1100)

ir-study-report: $(call ir_study_reports,) $(call ir_study_reports,_g1100)
	python3 flow/ir_study.py report --partition-runs $(IR_STUDY_DIR)/partitions --variants $(IR_STUDY_VARIANTS) --grades =1.0GHz _g1100=1.1GHz \
	  --instances $(IR_STUDY_INSTANCES) --feeds $(IR_STUDY_FEEDS) --out $(IR_STUDY_DIR)/report.txt

# The views of tap10 are written with the committed defaults, so they must be the flow's.
ir-study-default-check: $(foreach level,$(PNR_PARTITIONS),$(IR_STUDY_DIR)/tap10/$(level).lef)
	@for level in $(PNR_PARTITIONS); do \
	  cmp $(IR_STUDY_DIR)/tap10/$$level.lef build/pnr/$$level/$$level.lef || exit 1; \
	done; echo "ir-study-default-check: PASS, the default views are the flow's, byte for byte"

# Bad inputs: the top's DEF with the south lane u_lane2 placed N, which the crossing
# mapper must refuse, and the lane's points given to the policy's view, which the
# view script must refuse.
ir_study_check = $(IR_STUDY_DIR)/check
ir-study-check: $(IR_STUDY_DIR)/inputs/top.sum $(ir_study_points)/hes_lane.points
	@mkdir -p $(ir_study_check)
	@sed 's/^\(    - u_lane2 hes_lane + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' $(IR_STUDY_TOP_DEF) > $(ir_study_check)/lane2_north.def
	@grep -q '^    - u_lane2 hes_lane + FIXED ( [0-9]* [0-9]* ) N ;' $(ir_study_check)/lane2_north.def || \
	  { echo "ir-study-check: u_lane2 is not placed FS in $(IR_STUDY_TOP_DEF)"; exit 1; }
	@if python3 flow/ir_study.py crossings $(ir_study_check)/lane2_north.def $(ir_study_view_lefs) \
	  --out $(ir_study_check)/points > $(ir_study_check)/lane2_north.log 2>&1; then \
	  echo "ir-study-check: the mapper took u_lane2 placed N"; exit 1; \
	fi; \
	grep '^FAIL' $(ir_study_check)/lane2_north.log; \
	grep -q '^FAIL u_lane2 ' $(ir_study_check)/lane2_north.log || \
	  { echo "ir-study-check: the mapper failed, but not on u_lane2"; exit 1; }
	@if $(call pnr_script,hes_policy,abstract) RUN_LOG_NAME_STEM=ir_study_check CORNERS=typical VIEWS_FROM=routed \
	  VIEWS_DIR=$(abspath $(ir_study_check)/views) LOG_DIR=$(abspath $(ir_study_check)/logs) \
	  OBJECTS_DIR=$(abspath $(ir_study_check)/objects) SUPPLY_TAP_POINTS=$(abspath $(ir_study_points))/hes_lane.points \
	  > $(ir_study_check)/policy_lane_points.log 2>&1; then \
	  echo "ir-study-check: the policy's view took the lane's points"; exit 1; \
	fi; \
	grep -m1 'tap points of' $(ir_study_check)/policy_lane_points.log || \
	  { echo "ir-study-check: the policy's view failed, but not on its points"; exit 1; }
	@echo "ir-study-check: PASS, both bad inputs fail"
