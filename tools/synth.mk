# Synthesis (gatesyn), equivalence (eqcheck) and scan flush (poppy) rules

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR ?= build/synth
SCAN_DIR ?= build/scan
synth_levels := hes_lane hes_policy guayas_hes

# slow-corner Liberty as the synthesis script reads it
synth_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
synth_cell_libs := $(foreach vt,LVT RVT SLVT,\
  $(synth_lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(synth_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(synth_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(synth_lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(synth_lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
synth_macro_libs := $(synth_lib_dir)/fakeram_256x64.lib $(synth_lib_dir)/fakeram_256x128.lib

# sources and constraints of each level
rtl_common := rtl/hes_pkg.sv $(sort $(wildcard rtl/common/*.sv))
rtl_hes_lane := $(rtl_common) $(sort $(wildcard rtl/lane/*.sv))
rtl_hes_policy := $(rtl_common) $(sort $(wildcard rtl/policy/*.sv))
rtl_guayas_hes := $(rtl_common) $(sort $(wildcard rtl/lane/*.sv rtl/policy/*.sv rtl/top/*.sv))
sdc_hes_lane := $(addprefix constraints/,hes_lane.flow.sdc hes_lane.func.sdc core_period.sdc common.sdc partition_ports.sdc sram_corners.sdc)
sdc_hes_policy := $(addprefix constraints/,hes_policy.flow.sdc hes_policy.func.sdc core_period.sdc common.sdc partition_ports.sdc sram_corners.sdc)
sdc_guayas_hes := $(addprefix constraints/,guayas_hes.flow.sdc guayas_hes.func.sdc core_period.sdc common.sdc top_ports.sdc)
boxes_guayas_hes := --blackbox hes_lane --blackbox hes_policy
clocks_hes_lane := 'clk'
clocks_hes_policy := 'clk'
clocks_guayas_hes := 'clk', 'hclk'

.PHONY: $(addprefix synth-,$(synth_levels)) $(addprefix eqcheck-,$(synth_levels)) $(addprefix scan-flush-,$(synth_levels))

# Synthesis runs again only when the hash of an input differs from the one
# recorded by the last good run, so dates and fresh checkouts don't matter.
$(addprefix synth-,$(synth_levels)): synth-%:
	@mkdir -p $(SYNTH_DIR)
	@{ $(GATESYN) --version; echo CORE_PERIOD=$(CORE_PERIOD); \
	  sha256sum $(rtl_$*) $(sdc_$*) /opt/signoff/sdc.tcl tools/synth.tcl $(synth_cell_libs) $(synth_macro_libs); } \
	  > $(SYNTH_DIR)/$*.inputs.new
	@if [ -s $(SYNTH_DIR)/$*/synth.v ] && cmp -s $(SYNTH_DIR)/$*.inputs.new $(SYNTH_DIR)/$*.inputs; then \
	  echo "synth-$*: inputs unchanged"; \
	  rm $(SYNTH_DIR)/$*.inputs.new; \
	else \
	  rm -rf $(SYNTH_DIR)/$* $(SYNTH_DIR)/$*.inputs; \
	  echo "synth-$*: $(GATESYN) tools/synth.tcl $* $(SYNTH_DIR)/$*"; \
	  $(GATESYN) tools/synth.tcl $* $(SYNTH_DIR)/$* $(rtl_$*) > $(SYNTH_DIR)/$*.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/$*.log; exit 1; }; \
	  grep -E '^(ERROR|Warning|Note: \[(FLOW-04[0-9]|PROOF-001|SEQ-|OUT-))' $(SYNTH_DIR)/$*.log \
	    > $(SYNTH_DIR)/$*/synth_excerpt.txt || true; \
	  mv $(SYNTH_DIR)/$*.log $(SYNTH_DIR)/$*/synth.log; \
	  mv $(SYNTH_DIR)/$*.inputs.new $(SYNTH_DIR)/$*.inputs; \
	  cat $(SYNTH_DIR)/$*/synth_excerpt.txt $(SYNTH_DIR)/$*/vt.txt; \
	fi

# Equivalence of a netlist of the level with its RTL. EQ_NETLIST picks the
# netlist (the scanned one once layout has stitched the chains); the scan
# outputs come off both sides and scan_en is held low. Where the reference
# holds an x (a case without a default), the netlist may take either value
# there. At the top, with two clocks, the control rule is off, so glitches and
# crossings are left to the sign-off crossing check.
EQ_NETLIST ?= $(SYNTH_DIR)/$*/synth.v
comma := ,
space := $() $()
eq_libs = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(synth_cell_libs) $(synth_macro_libs)))

$(addprefix eqcheck-,$(synth_levels)): eqcheck-%: synth-%
	@work=$$(realpath $(SYNTH_DIR))/$*/eqcheck; \
	rm -rf $$work; mkdir -p $$work/in; \
	$(GATESYN) ref --top $* $(addprefix --lib ,$(synth_cell_libs) $(synth_macro_libs)) $(boxes_$*) --remove-port scan_out \
	  --findings $$work/in/ref.found -o $$work/in/ref.v $(rtl_$*) > $$work/ref.log 2>&1 \
	  || { cat $$work/ref.log; exit 1; }; \
	python3 tools/remove_port.py $(EQ_NETLIST) $$work/in/netlist.v scan_out || exit 1; \
	cp -r $(SYNTH_DIR)/$*/stages $$work/in/stages; \
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $$work/in/ref.found; then x_rule=dont_care; else x_rule=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(eq_libs)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$x_rule"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(clocks_$*)]"; \
	  $(if $(findstring hclk,$(clocks_$*)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: 4"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml; \
	echo "eqcheck-$*: $(EQ_NETLIST)"; \
	cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep 'Verdict' run.log || tail -20 run.log; \
	exit $$status

# Scan flush of the placed netlist, stitched after global placement, with the
# chain report of the same layout run; at the top the partitions' netlists and
# reports come along.
SCAN_NETLIST_hes_lane ?= build/pnr/hes_lane/placed.v
SCAN_NETLIST_hes_policy ?= build/pnr/hes_policy/placed.v
SCAN_NETLIST_guayas_hes ?= build/pnr/guayas_hes/placed.v
SCAN_CHAINS_hes_lane ?= $(call routed_chains,hes_lane)
SCAN_CHAINS_hes_policy ?= $(call routed_chains,hes_policy)
SCAN_CHAINS_guayas_hes ?= $(call routed_chains,guayas_hes)
flush_netlists_hes_lane = $(SCAN_NETLIST_hes_lane)
flush_netlists_hes_policy = $(SCAN_NETLIST_hes_policy)
flush_netlists_guayas_hes = $(SCAN_NETLIST_guayas_hes) $(SCAN_NETLIST_hes_lane) $(SCAN_NETLIST_hes_policy)
flush_blocks_guayas_hes = --block-chains hes_lane=$(SCAN_CHAINS_hes_lane) --block-chains hes_policy=$(SCAN_CHAINS_hes_policy)

# $1 level, $2 output folder, $3 chain report, $4 partition reports, $5 netlists
define scan_flush
@mkdir -p $2
@$(GATESYN) models $(addprefix --lib ,$(synth_cell_libs)) -o $2/cell_models.v \
  > $2/models.log 2>&1 || { cat $2/models.log; exit 1; }
@python3 flow/scan/scan_flush.py --level $1 --chains $3 $4 \
  $(addprefix --netlist ,$5) --output $2/scan_flush_tb.sv
@echo "$@: $5"
@$(POPPY) sim $2/cell_models.v $(wildcard tb/cells/*.sv flow/scan/cells/*.sv) tb/sram/fakeram_256x64.sv \
  tb/sram/fakeram_256x128.sv $5 $2/scan_flush_tb.sv --top scan_flush_tb \
  > $2/sim.log 2>&1; status=$$?; \
grep -E '^(ERROR|SCAN FLUSH)' $2/sim.log | head -40; \
[ $$status -eq 0 ] && grep -q '^SCAN FLUSH PASS' $2/sim.log
endef

flush_placed_hes_lane = $(call pnr_work,hes_lane)/placed.v
flush_placed_hes_policy = $(call pnr_work,hes_policy)/placed.v
flush_placed_guayas_hes = $(foreach level,$(synth_levels),$(call pnr_work,$(level))/placed.v)

.SECONDEXPANSION:
$(addprefix scan-flush-,$(synth_levels)): scan-flush-%: $$(flush_placed_$$*)
	$(call scan_flush,$*,$(SCAN_DIR)/$*/flush,$(SCAN_CHAINS_$*),$(flush_blocks_$*),$(flush_netlists_$*))

# Scan flush of the routed netlists. Each netlist goes with the chain report of
# its own layout run, since a report of another run can give other lengths.
SCAN_PNR_DIR ?= build/pnr
routed_netlist = $(SCAN_PNR_DIR)/$1/results/asap7/$1/base/6_final.v
routed_chains = $(SCAN_PNR_DIR)/$1/reports/asap7/$1/base/scan_chains.txt
routed_netlists_hes_lane = $(call routed_netlist,hes_lane)
routed_netlists_hes_policy = $(call routed_netlist,hes_policy)
routed_netlists_guayas_hes = $(foreach level,guayas_hes hes_lane hes_policy,$(call routed_netlist,$(level)))
routed_blocks_guayas_hes = $(foreach level,hes_lane hes_policy,--block-chains $(level)=$(call routed_chains,$(level)))

.PHONY: $(addprefix scan-flush-routed-,$(synth_levels))
$(addprefix scan-flush-routed-,$(synth_levels)): scan-flush-routed-%:
	$(call scan_flush,$*,$(SCAN_DIR)/routed/$*,$(call routed_chains,$*),$(routed_blocks_$*),$(routed_netlists_$*))

# Tool-neutral names for the equivalence targets, used outside tools/.
.PHONY: $(addprefix equiv-,$(synth_levels))
$(addprefix equiv-,$(synth_levels)): equiv-%: eqcheck-%
