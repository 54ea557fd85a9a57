# Mutant proofs (gatesyn, eqcheck): each mutant of the list against the netlist of the
# unmutated RTL, from reset

MUTANT_LIST ?= tests/cases/mutants/main.toml
MUTANT_TREE ?= .
MUTANT_DIR ?= build/mutants
MUTANT_BUDGET_S ?= 900
mutant_levels := hes_lane hes_policy
mutant_rtl_hes_lane = $(MUTANT_TREE)/rtl/hes_pkg.sv $(sort $(wildcard $(MUTANT_TREE)/rtl/common/*.sv $(MUTANT_TREE)/rtl/lane/*.sv))
mutant_rtl_hes_policy = $(MUTANT_TREE)/rtl/hes_pkg.sv $(sort $(wildcard $(MUTANT_TREE)/rtl/common/*.sv $(MUTANT_TREE)/rtl/policy/*.sv))

# The golden is the mutated RTL and the candidate the netlist of the unmutated RTL, since
# the candidate has to be a netlist of library cells. Mode reset compares the two from
# the state that two cycles of rst_n low leave (the partitions register rst_n once),
# with every input free but scan_en, which is held low, and every output and macro pin
# compared in every cycle. The netlist's own proof against the unmutated RTL, with the
# same settings, comes first as <level>_base.
# $1 level, $2 proof name, $3 work folder, $4 golden sources
define mutant_proof
status=; work=$$(realpath -m $3); rm -rf $$work; mkdir -p $$work/in; \
if ! $(GATESYN) ref --top $1 $(addprefix --lib ,$(synth_cell_libs) $(synth_macro_libs)) \
    --findings $$work/in/ref.found -o $$work/in/ref.v $4 > $$work/ref.log 2>&1; then \
  answer=refused; seconds=0; tail -5 $$work/ref.log; \
else \
  cp $(MUTANT_DIR)/$1/netlist/synth.v $$work/in/netlist.v; \
  cp -r $(MUTANT_DIR)/$1/netlist/stages $$work/in/stages; \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$1'"; \
    echo "verilog_design2_top: '$1'"; \
    echo "liberty_files: [$(eq_libs)]"; \
    echo "mode: reset"; \
    echo "reset: {rst_n: 0}"; \
    echo "reset_cycles: 2"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: ['clk']"; \
    echo "hints: ['in/stages']"; \
    echo "constants: {scan_en: 0}"; \
    echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
    echo "threads: 4"; \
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

.PHONY: mutant-proofs $(addprefix mutant-proofs-,$(mutant_levels))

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
