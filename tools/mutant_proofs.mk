# Mutant proofs (gatesyn, eqcheck): each mutant of the list against the netlist of the
# unmutated RTL, from reset

MUTANT_LIST ?= tests/cases/mutants/main.toml
MUTANT_TREE ?= .
MUTANT_DIR ?= build/mutants
MUTANT_BUDGET_S ?= 900
MUTANT_TOP_BUDGET_S ?= 1800
MUTANT_THREADS ?= 4
mutant_levels := hes_lane hes_policy
mutant_rtl_hes_lane = $(MUTANT_TREE)/rtl/hes_pkg.sv $(sort $(wildcard $(MUTANT_TREE)/rtl/common/*.sv $(MUTANT_TREE)/rtl/lane/*.sv))
mutant_rtl_hes_policy = $(MUTANT_TREE)/rtl/hes_pkg.sv $(sort $(wildcard $(MUTANT_TREE)/rtl/common/*.sv $(MUTANT_TREE)/rtl/policy/*.sv))
mutant_rtl_guayas_hes = $(MUTANT_TREE)/rtl/hes_pkg.sv \
  $(sort $(wildcard $(MUTANT_TREE)/rtl/common/*.sv $(MUTANT_TREE)/rtl/lane/*.sv $(MUTANT_TREE)/rtl/policy/*.sv $(MUTANT_TREE)/rtl/top/*.sv))

# reset, clocks and budget of each level's proofs
mutant_reset_hes_lane := {rst_n: 0}
mutant_reset_hes_policy := {rst_n: 0}
mutant_reset_guayas_hes := {rst_n: 0, hresetn: 0}
mutant_reset_cycles_hes_lane := 2
mutant_reset_cycles_hes_policy := 2
mutant_reset_cycles_guayas_hes := 6
mutant_clocks_hes_lane := 'clk'
mutant_clocks_hes_policy := 'clk'
mutant_clocks_guayas_hes := 'clk', 'hclk'
mutant_budget_hes_lane = $(MUTANT_BUDGET_S)
mutant_budget_hes_policy = $(MUTANT_BUDGET_S)
mutant_budget_guayas_hes = $(MUTANT_TOP_BUDGET_S)

# The golden is the mutated RTL and the candidate the netlist of the unmutated RTL, since
# the candidate has to be a netlist of library cells. Mode reset compares the two from
# the state that two cycles of rst_n low leave (the partitions register rst_n once),
# with every input free but scan_en, which is held low, and every output and macro pin
# compared in every cycle. The netlist's own proof against the unmutated RTL, with the
# same settings, comes first as <level>_base.
# At the top both resets are held low for six ticks of both clocks, the fewest after
# which every register with a reset is set, and each clock then ticks freely. The
# partitions' stages do not guide a flat proof, so the top's job has no hints.
# $1 level, $2 proof name, $3 work folder, $4 golden sources
define mutant_proof
status=; work=$$(realpath -m $3); rm -rf $$work; mkdir -p $$work/in; \
if ! $(GATESYN) ref --top $1 $(addprefix --lib ,$(synth_cell_libs) $(synth_macro_libs)) \
    --findings $$work/in/ref.found -o $$work/in/ref.v $4 > $$work/ref.log 2>&1; then \
  answer=refused; seconds=0; tail -5 $$work/ref.log; \
else \
  cp $(MUTANT_DIR)/$1/netlist/synth.v $$work/in/netlist.v; \
  $(if $(filter guayas_hes,$1),,cp -r $(MUTANT_DIR)/$1/netlist/stages $$work/in/stages;) \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$1'"; \
    echo "verilog_design2_top: '$1'"; \
    echo "liberty_files: [$(eq_libs)]"; \
    echo "mode: reset"; \
    echo "reset: $(mutant_reset_$1)"; \
    echo "reset_cycles: $(mutant_reset_cycles_$1)"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(mutant_clocks_$1)]"; \
    $(if $(findstring hclk,$(mutant_clocks_$1)),echo "control_rule: off";,echo "hints: ['in/stages']";) \
    echo "constants: {scan_en: 0}"; \
    echo "budget_wall_s: $(mutant_budget_$1)"; \
    echo "threads: $(MUTANT_THREADS)"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'"; \
    echo "trace_vcd: 'difference.vcd'"; } > $$work/job.yaml; \
  (cd $$work && $(EQCHECK) resets --config job.yaml --design 1 > resets.txt 2>&1); \
  start=$$(date +%s%N); \
  (cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); seconds=$$((tenths / 10)).$$((tenths % 10)); \
  case $$status in 0) answer=equivalent;; 1) answer=different;; 2) answer=undecided;; *) answer=refused;; esac; \
  echo "$2: resets: $$(grep -E '^[0-9]+ set' $$work/resets.txt)"; \
  grep -E 'Verdict|Found difference for|points that differ' $$work/run.log | sort -u | cut -c1-600; \
  python3 -c 'import json, sys; why = json.load(open(sys.argv[1])).get("why"); why and print("why:", why)' $$work/report.json 2>/dev/null; \
fi; \
echo "$2: $$answer (exit $${status:-none}) in $$seconds s"; \
echo "$2 $$answer $$seconds" >> $(MUTANT_DIR)/$1/results.txt
endef

.PHONY: mutant-proofs mutant-proofs-top $(addprefix mutant-proofs-,$(mutant_levels))

mutant-proofs: $(addprefix mutant-proofs-,$(mutant_levels))
	@cat $(foreach level,$(mutant_levels),$(MUTANT_DIR)/$(level)/results.txt) > $(MUTANT_DIR)/results.txt
	python3 tests/mutants.py check $(MUTANT_LIST) $(MUTANT_DIR)/results.txt

# A level's target only collects the answers, and stops on a failed step of the flow.
# mutant-proofs judges the answers.
$(addprefix mutant-proofs-,$(mutant_levels)): mutant-proofs-%:
	@rm -rf $(MUTANT_DIR)/$*; mkdir -p $(MUTANT_DIR)/$*
	@echo "mutant-proofs-$*: $(GATESYN) tools/synth.tcl $* $(MUTANT_DIR)/$*/netlist, sources in $(MUTANT_TREE)"
	@$(GATESYN) tools/synth.tcl $* $(MUTANT_DIR)/$*/netlist $(mutant_rtl_$*) > $(MUTANT_DIR)/$*/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/$*/synth.log; exit 1; }
	@$(call mutant_proof,$*,$*_base,$(MUTANT_DIR)/$*/base,$(mutant_rtl_$*))
	@names=$$(python3 tests/mutants.py names $(MUTANT_LIST) --level $*) || exit 1; \
	for name in $$names; do \
	  sources=$$(python3 tests/mutants.py copy $(MUTANT_LIST) $$name --root $(MUTANT_TREE) \
	    --out $(MUTANT_DIR)/$*/$$name/tree $(mutant_rtl_$*)) || exit 1; \
	  $(call mutant_proof,$*,$$name,$(MUTANT_DIR)/$*/$$name/proof,$$sources); \
	done

# The listed mutants marked top = true, each in every instance of its partition's module
# as the sign-off places it, against the unmutated top flat: the top's own netlist with
# the netlists of both partitions, all three synthesized here from the unmutated RTL.
# The answers are judged against guayas_hes_base and signoff/pending as at the partitions.
mutant_top_dir = $(MUTANT_DIR)/guayas_hes

mutant-proofs-top:
	@rm -rf $(mutant_top_dir); mkdir -p $(mutant_top_dir)/netlist
	@$(foreach level,hes_lane hes_policy guayas_hes,\
	  echo "mutant-proofs-top: $(GATESYN) tools/synth.tcl $(level) $(mutant_top_dir)/netlist/$(level), sources in $(MUTANT_TREE)"; \
	  $(GATESYN) tools/synth.tcl $(level) $(mutant_top_dir)/netlist/$(level) $(mutant_rtl_$(level)) \
	    > $(mutant_top_dir)/netlist/$(level).log 2>&1 || { tail -20 $(mutant_top_dir)/netlist/$(level).log; exit 1; };)
	@cat $(foreach level,guayas_hes hes_lane hes_policy,$(mutant_top_dir)/netlist/$(level)/synth.v) > $(mutant_top_dir)/netlist/synth.v
	@$(call mutant_proof,guayas_hes,guayas_hes_base,$(mutant_top_dir)/base,$(mutant_rtl_guayas_hes))
	@names=$$(python3 tests/mutants.py names $(MUTANT_LIST) --top) || exit 1; \
	for name in $$names; do \
	  sources=$$(python3 tests/mutants.py copy $(MUTANT_LIST) $$name --root $(MUTANT_TREE) \
	    --out $(mutant_top_dir)/$$name/tree $(mutant_rtl_guayas_hes)) || exit 1; \
	  $(call mutant_proof,guayas_hes,$$name,$(mutant_top_dir)/$$name/proof,$$sources); \
	done
	python3 tests/mutants.py check $(MUTANT_LIST) $(mutant_top_dir)/results.txt --top

# The listed mutants that a bench run kills in the simulator, each with the run that
# its entry names, which may be a case outside the sign-off's eleven. A mutant counts
# as different when its run ends without the pass line, and as equivalent when it
# passes. Each run must first pass on the unmutated RTL, or its kill means nothing.
POPPY ?= poppy
MUTANT_CASE_DIR ?= $(MUTANT_DIR)/cases
mutant_bench_files = -y $1/rtl/common -y $1/rtl/lane -y $1/rtl/policy -y $1/rtl/top \
  -y tb/sram -y tb/cells +libext+.sv +incdir+tb $1/rtl/hes_pkg.sv tb/guayas_hes_tb.sv

.PHONY: mutant-cases

mutant-cases:
	@rm -rf $(MUTANT_CASE_DIR); mkdir -p $(MUTANT_CASE_DIR)
	@python3 tests/mutants.py cases $(MUTANT_LIST) > $(MUTANT_CASE_DIR)/cases.txt
	@status=0; for test in $$(cut -d' ' -f2 $(MUTANT_CASE_DIR)/cases.txt | sort -u); do \
	  $(POPPY) sim $(call mutant_bench_files,$(MUTANT_TREE)) --top guayas_hes_tb --seed 1 +test=$$test \
	    > $(MUTANT_CASE_DIR)/base_$$test.log 2>&1 < /dev/null; result=$$?; \
	  if [ $$result -eq 0 ] && tail -1 $(MUTANT_CASE_DIR)/base_$$test.log | grep -q '^BENCH PASS'; then \
	    echo "mutant-cases: $$test passes on the unmutated RTL"; \
	  else \
	    echo "mutant-cases: $$test FAILS on the unmutated RTL"; grep -m 3 -E 'FAIL|ERROR' $(MUTANT_CASE_DIR)/base_$$test.log; status=1; \
	  fi; \
	done; [ $$status -eq 0 ]
	@while read name test; do \
	  work=$(MUTANT_CASE_DIR)/$$name; \
	  python3 tests/mutants.py copy $(MUTANT_LIST) $$name --root $(MUTANT_TREE) --out $$work/tree \
	    $(mutant_rtl_guayas_hes) > /dev/null || exit 1; \
	  start=$$(date +%s); \
	  $(POPPY) sim $(call mutant_bench_files,$$work/tree) --top guayas_hes_tb --seed 1 +test=$$test \
	    > $$work/sim.log 2>&1 < /dev/null; result=$$?; \
	  if [ $$result -eq 0 ] && tail -1 $$work/sim.log | grep -q '^BENCH PASS'; then answer=equivalent; else answer=different; fi; \
	  echo "$$name: $$answer in test=$$test, $$(grep -m 1 -E '^(BENCH FAIL|ERROR)' $$work/sim.log | cut -c1-200)"; \
	  echo "$$name $$answer $$(( $$(date +%s) - start ))" >> $(MUTANT_CASE_DIR)/results.txt; \
	done < $(MUTANT_CASE_DIR)/cases.txt
	python3 tests/mutants.py check $(MUTANT_LIST) $(MUTANT_CASE_DIR)/results.txt --names $$(cut -d' ' -f1 $(MUTANT_CASE_DIR)/cases.txt)
