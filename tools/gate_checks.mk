# Bench runs (poppy) with the release 1.5 gate checks of tests/lane_gate_binds.sv and
# tests/top_gate_binds.sv bound into the RTL, outside the locked bench. A run passes with
# the bench's pass line and a line from every bound check with none missed, and the
# target fails unless every check met at least one required edge over the runs.
# bench-gate-checks-bad runs one case on a copy of the RTL with a gate of
# tests/formal/lane_bad.toml made wrong, and passes only if the checks see it.

POPPY ?= poppy
GATE_CHECKS_DIR ?= build/bench_gate_checks
GATE_CHECKS_TESTS ?= workload updates reset_core reset_fabric reset_both template_reuse
GATE_CHECKS_COUNT ?= 51
GATE_CHECKS_FILES := tests/gate_open_check.sv tests/lane_gate_binds.sv tests/top_gate_binds.sv
GATE_CHECKS_BAD ?= guayas_hes_south_no_stage
GATE_CHECKS_BAD_TEST ?= updates

.PHONY: bench-gate-checks bench-gate-checks-bad

bench-gate-checks:
	@mkdir -p $(GATE_CHECKS_DIR)
	@status=0; rm -f $(GATE_CHECKS_DIR)/edges.txt; for test in $(GATE_CHECKS_TESTS); do \
	  $(POPPY) sim -f tb/guayas_hes_tb.f $(GATE_CHECKS_FILES) --top guayas_hes_tb --seed 1 \
	    +test=$$test > $(GATE_CHECKS_DIR)/$$test.log 2>&1; result=$$?; \
	  lines=$$(grep -c '^CLOCK GATE .*: [0-9]* required edges checked, 0 missed$$' $(GATE_CHECKS_DIR)/$$test.log); \
	  sed -n 's/^CLOCK GATE \([^:]*\): \([0-9]*\) required edges checked.*/\1 \2/p' $(GATE_CHECKS_DIR)/$$test.log \
	    >> $(GATE_CHECKS_DIR)/edges.txt; \
	  if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $(GATE_CHECKS_DIR)/$$test.log && [ "$$lines" = $(GATE_CHECKS_COUNT) ]; then \
	    echo "bench-gate-checks $$test: PASS, $$lines checks with none missed"; \
	  else \
	    echo "bench-gate-checks $$test: FAIL, $$lines of $(GATE_CHECKS_COUNT) checks with none missed, exit $$result"; \
	    { grep -m 1 '^ERROR' $(GATE_CHECKS_DIR)/$$test.log; grep -E '^(BENCH FAIL|CLOCK GATE)' $(GATE_CHECKS_DIR)/$$test.log \
	      | grep -v ' 0 missed$$'; } | head -6; status=1; \
	  fi; \
	done; \
	idle=$$(awk '{sum[$$1] += $$2} END {for (check in sum) if (sum[check] == 0) print check}' $(GATE_CHECKS_DIR)/edges.txt | sort); \
	if [ -n "$$idle" ]; then echo "bench-gate-checks: no required edge in any run:"; echo "$$idle"; status=1; fi; \
	exit $$status

bench-gate-checks-bad:
	@rm -rf $(GATE_CHECKS_DIR)/bad; mkdir -p $(GATE_CHECKS_DIR)/bad
	@python3 tests/mutants.py copy tests/formal/lane_bad.toml $(GATE_CHECKS_BAD) --root . --out $(GATE_CHECKS_DIR)/bad/tree \
	  rtl/hes_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/policy/*.sv rtl/top/*.sv)) > /dev/null
	@tree=$(GATE_CHECKS_DIR)/bad/tree/rtl; \
	$(POPPY) sim $$tree/hes_pkg.sv -y $$tree/common -y $$tree/lane -y $$tree/policy -y $$tree/top -y tb/sram -y tb/cells \
	  +libext+.sv +incdir+tb tb/guayas_hes_tb.sv $(GATE_CHECKS_FILES) --top guayas_hes_tb --seed 1 \
	  +test=$(GATE_CHECKS_BAD_TEST) > $(GATE_CHECKS_DIR)/bad/$(GATE_CHECKS_BAD_TEST).log 2>&1; \
	missed=$$(grep -c '^CLOCK GATE .*, [1-9][0-9]* missed$$' $(GATE_CHECKS_DIR)/bad/$(GATE_CHECKS_BAD_TEST).log); \
	if [ "$$missed" -gt 0 ]; then \
	  echo "bench-gate-checks-bad $(GATE_CHECKS_BAD): seen by $$missed checks, as it must be"; \
	  grep -E '^CLOCK GATE .*, [1-9][0-9]* missed$$' $(GATE_CHECKS_DIR)/bad/$(GATE_CHECKS_BAD_TEST).log | head -4; \
	else \
	  echo "bench-gate-checks-bad $(GATE_CHECKS_BAD): not seen by any check"; \
	  tail -5 $(GATE_CHECKS_DIR)/bad/$(GATE_CHECKS_BAD_TEST).log; exit 1; \
	fi
