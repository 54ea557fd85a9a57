# Equivalence of the current RTL with release 1.4's (gatesyn, eqcheck) and the bench check of
# the SRAM clock gates (poppy)

RELEASE_COMMIT ?= 64ee1e6
RELEASE_DIR ?= build/equiv_release

# The top is compared with release 1.5, whose output stations took the synchronized
# core reset in a second register (pass), and only with release 1.5 as the golden: each
# power-up of this tree's top must act as one of release 1.5's. The converse asks which
# states of the old pass register this top can reach, and eqcheck finds no relation there
# (no answer in mode replace, nor in mode reset with both resets named).
RELEASE_COMMIT_guayas_hes ?= d64b927
release_commit = $(or $(RELEASE_COMMIT_$1),$(RELEASE_COMMIT))
release_directions_guayas_hes := release
release_directions = $(or $(release_directions_$1),release current)
RELEASE_TREE ?= .
RELEASE_MACRO_CLOCK ?= free
release_levels := hes_lane hes_policy guayas_hes
release_folders_hes_lane := common lane
release_folders_hes_policy := common policy
release_folders_guayas_hes := common lane policy top
release_wrappers := rtl/common/hes_sram_256x128.sv rtl/common/hes_sram_256x64.sv
release_lib_args := $(addprefix --lib ,$(synth_cell_libs) $(synth_macro_libs))

# One direction of the check, in the level's work folder. $1 level, $2 golden side,
# $3 candidate side. The golden is the reference of its side's RTL, the candidate the
# other side's RTL in generic gates from the first bit-level stage of synthesis. A
# difference passes only where equiv_release_judge.py finds exactly the points that
# differ by design (equiv_release_by_design.txt), each covered by a proof at its
# partition's ports.
define release_job
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/$2.found; then x_rule=dont_care; else x_rule=free; fi; \
{ echo "input_paths:"; \
  echo "  - ['in/$2.v', 'in/$2.v.boxes']"; \
  echo "  - ['in/$3.gates.v', 'in/$3.v.boxes']"; \
  echo "verilog_design1_top: '$1'"; \
  echo "verilog_design2_top: '$1'"; \
  echo "liberty_files: [$(eq_libs)]"; \
  echo "mode: replace"; \
  echo "golden_x: $$x_rule"; \
  echo "coarse_cells: true"; \
  echo "fine_cells: both"; \
  echo "clock: [$(clocks_$1)]"; \
  $(if $(findstring hclk,$(clocks_$1)),echo "control_rule: off";) \
  echo "clock_gates: as_enables"; \
  echo "budget_wall_s: 1800"; \
  echo "max_reported_differences: 4000"; \
  echo "threads: 4"; \
  echo "report_json: '$2_golden.json'"; \
  echo "log_file: '$2_golden.log'"; } > $2_golden.yaml; \
start=$$(date +%s.%N); \
$(EQCHECK) --config $2_golden.yaml > $2_golden.run.log 2>&1; result=$$?; \
seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}'); \
case $$result in 0) verdict=PASS;; 1) verdict=FAIL;; *) verdict=OPEN;; esac; \
judged=0; if [ $$result -eq 1 ]; then \
  judgement=$$(python3 $(CURDIR)/tools/equiv_release_judge.py $2_golden.json $1 $2) && { verdict="PASS, $$judgement"; judged=1; } \
    || verdict="FAIL, $$judgement"; \
fi; \
echo "equiv-release-$1: $2 golden, $3 candidate: $$verdict, exit $$result, $$seconds s"; \
{ grep -h 'Verdict' $2_golden.run.log || tail -3 $2_golden.run.log; grep -h 'diagnosis' $2_golden.run.log | head -4; } \
  | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /' | cut -c1-400; \
[ $$result -eq 0 ] || [ $$judged -eq 1 ] || status=1;
endef

# The wrappers of both sides are copied with each macro's clock pin on the free clock
# instead of its gate's output. With ce_in on the gate's enable net, that models the
# macro as ignoring an edge while ce_in is low, and it holds only while the gate is open
# at every edge with ce_in high, which tests/formal/sram_gate.sby proves and
# tests/sram_gate_check.sv checks in the bench. RELEASE_MACRO_CLOCK=gated leaves the
# copies as written.
.PHONY: equiv-release $(addprefix equiv-release-,$(release_levels))

$(addprefix equiv-release-,$(release_levels)): equiv-release-%:
	@work=$$(realpath -m $(RELEASE_DIR))/$*; \
	rm -rf $$work; mkdir -p $$work/release $$work/current $$work/in; \
	git archive $(call release_commit,$*) rtl | tar -x -C $$work/release || exit 1; \
	tar -C $(RELEASE_TREE) -cf - rtl | tar -x -C $$work/current || exit 1; \
	if [ "$(RELEASE_MACRO_CLOCK)" = free ]; then \
	  for wrapper in $(foreach side,release current,$(addprefix $(side)/,$(release_wrappers))); do \
	    count=$$(grep -c '^ *\.clk *(macro_clk),' $$work/$$wrapper); \
	    [ "$$count" = 1 ] || { echo "equiv-release-$*: $$wrapper has $$count macro clock pins on the gate, not 1"; exit 1; }; \
	    sed -i 's/^\( *\.clk *\)(macro_clk),/\1(clk),/' $$work/$$wrapper; \
	  done; \
	fi; \
	for side in release current; do \
	  sources="$$work/$$side/rtl/hes_pkg.sv $$(ls $(foreach folder,$(release_folders_$*),$$work/$$side/rtl/$(folder)/*.sv) | sort)"; \
	  $(GATESYN) ref --top $* $(release_lib_args) $(boxes_$*) --findings $$work/in/$$side.found \
	    -o $$work/in/$$side.v $$sources > $$work/$$side.ref.log 2>&1 || { cat $$work/$$side.ref.log; exit 1; }; \
	  $(GATESYN) --top $* $(release_lib_args) $(boxes_$*) --threads 4 --dump blast=$$work/in/$$side.gates.v \
	    --stop-after blast -o $$work/$$side.unused.v $$sources > $$work/$$side.gates.log 2>&1 \
	    || { cat $$work/$$side.gates.log; exit 1; }; \
	  [ -s $$work/in/$$side.gates.v ] || { echo "equiv-release-$*: no gates of the $$side RTL"; exit 1; }; \
	done; \
	echo "equiv-release-$*: release $(call release_commit,$*) against the RTL in $(if $(filter .,$(RELEASE_TREE)),this tree,RELEASE_TREE), macro clocks $(RELEASE_MACRO_CLOCK)"; \
	cd $$work; status=0; \
	$(call release_job,$*,release,current) \
	$(if $(filter current,$(call release_directions,$*)),$(call release_job,$*,current,release)) \
	exit $$status

# every level, even after a failure, then the verdicts
equiv-release:
	@failed=0; \
	for level in $(release_levels); do \
	  $(MAKE) --no-print-directory equiv-release-$$level || failed=$$((failed + 1)); \
	done; \
	echo "equiv-release: $$failed of $(words $(release_levels)) levels failed or open"; \
	[ $$failed -eq 0 ]

# Bench runs (poppy) with every tests/*_gate_check.sv bound into the RTL: the SRAM
# wrappers' gates and the new gates of release 1.5. A run passes with the bench's pass
# line, and tests/gate_logs.py judges the gate lines of all runs against the number of
# gates that each check binds.
GATES_DIR ?= build/bench_gates
GATES_TESTS ?= workload updates reset_core reset_fabric reset_both
GATES_CHECKS ?= $(sort $(wildcard tests/*_gate_check.sv))
GATES_EXPECT ?= SRAM=16 POLICY=107

.PHONY: bench-gates

bench-gates:
	@mkdir -p $(GATES_DIR)
	@status=0; for test in $(GATES_TESTS); do \
	  $(POPPY) sim -f tb/guayas_hes_tb.f $(GATES_CHECKS) --top guayas_hes_tb --seed 1 \
	    +test=$$test > $(GATES_DIR)/$$test.log 2>&1; result=$$?; \
	  if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $(GATES_DIR)/$$test.log; then \
	    echo "bench-gates $$test: bench PASS"; \
	  else \
	    echo "bench-gates $$test: FAIL, exit $$result"; \
	    { grep -m 1 '^ERROR' $(GATES_DIR)/$$test.log; grep -m 2 '^BENCH FAIL' $(GATES_DIR)/$$test.log; } | head -3; \
	    status=1; \
	  fi; \
	done; \
	python3 tests/gate_logs.py $(foreach test,$(GATES_TESTS),$(GATES_DIR)/$(test).log) --expect $(GATES_EXPECT) \
	  | sed 's/^/bench-gates /' ; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status
