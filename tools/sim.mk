# Four-state simulations (poppy)

POPPY ?= poppy
RESET_X_DIR ?= build/reset_x
reset_x_sources := rtl/hes_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/policy/*.sv rtl/top/*.sv)) \
  tb/cells/ICGx1_ASAP7_75t_R.sv tb/sram/fakeram_256x64.sv tb/sram/fakeram_256x128.sv
RESET_X_BENCH ?= tb/reset_x_tb.sv

.PHONY: reset-x

# Registers start unknown. Only exit 0 with the pass line passes, so a run
# that stops early or never compiles fails.
reset-x:
	@mkdir -p $(RESET_X_DIR)
	@echo "reset-x: $(POPPY) sim $(RESET_X_BENCH) --top reset_x_tb"
	@$(POPPY) sim $(reset_x_sources) $(RESET_X_BENCH) --top reset_x_tb --seed 1 \
	  > $(RESET_X_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(ERROR|RESET X)' $(RESET_X_DIR)/sim.log | head -20; \
	[ $$status -eq 0 ] && grep -q '^RESET X PASS' $(RESET_X_DIR)/sim.log

# The reset runs with the bench's check of every transfer from an intake station into
# its lane, which reaches inside the design and so stays out of the sign-off bench.
STATIONS_DIR ?= build/bench_stations
STATIONS_TESTS ?= reset_core reset_fabric reset_both

.PHONY: bench-stations

bench-stations:
	@mkdir -p $(STATIONS_DIR)
	@status=0; for test in $(STATIONS_TESTS); do \
	  $(POPPY) sim -f tb/guayas_hes_tb.f --top guayas_hes_tb --seed 1 +define+GUAYAS_HES_TB_STATIONS \
	    +test=$$test > $(STATIONS_DIR)/$$test.log 2>&1; result=$$?; \
	  if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $(STATIONS_DIR)/$$test.log \
	    && grep -q '^descriptors passed from the intake stations to the lanes: [1-9]' $(STATIONS_DIR)/$$test.log; then \
	    echo "bench-stations $$test: PASS, $$(grep '^descriptors passed' $(STATIONS_DIR)/$$test.log)"; \
	  else \
	    echo "bench-stations $$test: FAIL"; grep -E 'FAIL|ERROR|rror' $(STATIONS_DIR)/$$test.log | head -5; status=1; \
	  fi; \
	done; exit $$status

# Rewrite ports under core reset skew (poppy): one register that takes the synchronized
# core reset is held over the first edge after each fall of rst_n, one run per register.
# A run passes with exit 0 and the bench's pass line, which it prints only when every
# lane met a fall before a beat 1 followed by a beat 0 and one before a beat 0.
RESET_SKEW_DIR ?= build/bench_reset_skew
RESET_SKEW_HOLDS ?= none u_output0.rst_n u_output1.rst_n u_output2.rst_n u_output3.rst_n partition \
  u_south_station2.rst_n u_south_station3.rst_n u_intake0.rst_n u_intake1.rst_n u_intake2.rst_n \
  u_intake3.rst_n u_table_controller.rst_n core_in_reset
RESET_SKEW_BAD := tests/reset_skew_bad.toml
reset_skew_rtl := rtl/hes_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/policy/*.sv rtl/top/*.sv))

# $1 log, $2 RTL folder, $3 register to hold, $4 further options
reset_skew_sim = $(POPPY) sim $2/hes_pkg.sv -y $2/common -y $2/lane -y $2/policy -y $2/top -y tb/sram -y tb/cells \
  +libext+.sv tb/guayas_hes_reset_skew_tb.sv --top guayas_hes_reset_skew_tb --seed 1 +hold=$3 $4 > $1 2>&1

.PHONY: bench-reset-skew bench-reset-skew-bad

bench-reset-skew:
	@mkdir -p $(RESET_SKEW_DIR)
	@status=0; count=0; for hold in $(RESET_SKEW_HOLDS); do \
	  log=$(RESET_SKEW_DIR)/$$hold.log; \
	  $(call reset_skew_sim,$$log,rtl,$$hold); result=$$?; \
	  if [ $$result -eq 0 ] && grep -q '^RESET SKEW PASS' $$log; then \
	    count=$$((count + 1)); \
	    echo "bench-reset-skew $$hold: PASS, $$(sed -n 's/^RESET SKEW hold [^:]*: //p' $$log)"; \
	  else \
	    echo "bench-reset-skew $$hold: FAIL, exit $$result"; grep -E '^(RESET SKEW FAIL|ERROR)' $$log | head -4; status=1; \
	  fi; \
	done; \
	echo "bench-reset-skew: $$count of $(words $(RESET_SKEW_HOLDS)) held registers pass"; exit $$status

# Each bad copy must fail the bench with the check that it is written for: the station
# with pass on the port check, with every station copy held, and the intake with one
# credit on the missed reset windows.
bench-reset-skew-bad:
	@rm -rf $(RESET_SKEW_DIR)/bad; mkdir -p $(RESET_SKEW_DIR)/bad
	@status=0; \
	for name in guayas_hes_station_pass_register guayas_hes_intake_one_credit; do \
	  python3 tests/mutants.py copy $(RESET_SKEW_BAD) $$name --root . --out $(RESET_SKEW_DIR)/bad/$$name \
	    $(reset_skew_rtl) > /dev/null || { echo "bench-reset-skew-bad: no copy of $$name"; exit 1; }; \
	done; \
	tree=$(RESET_SKEW_DIR)/bad/guayas_hes_station_pass_register/rtl; \
	for lane in 0 1 2 3; do \
	  log=$(RESET_SKEW_DIR)/bad/station_pass_u_output$$lane.log; \
	  $(call reset_skew_sim,$$log,$$tree,u_output$$lane.rst_n,+define+GUAYAS_HES_TB_STATION_PASS); \
	  if grep -q "^RESET SKEW FAIL rw$$lane: beat 0" $$log && ! grep -q '^RESET SKEW PASS' $$log; then \
	    echo "bench-reset-skew-bad guayas_hes_station_pass_register, u_output$$lane.rst_n held: seen, as it must be"; \
	    grep -m 2 "^RESET SKEW FAIL" $$log; \
	  else \
	    echo "bench-reset-skew-bad guayas_hes_station_pass_register, u_output$$lane.rst_n held: not seen"; \
	    tail -4 $$log; status=1; \
	  fi; \
	done; \
	tree=$(RESET_SKEW_DIR)/bad/guayas_hes_intake_one_credit/rtl; log=$(RESET_SKEW_DIR)/bad/intake_one_credit.log; \
	$(call reset_skew_sim,$$log,$$tree,none); \
	if grep -q '^RESET SKEW FAIL no fall before a beat 1 followed by a beat 0' $$log && ! grep -q '^RESET SKEW PASS' $$log; then \
	  echo "bench-reset-skew-bad guayas_hes_intake_one_credit: seen, as it must be"; grep -m 1 '^RESET SKEW FAIL' $$log; \
	else \
	  echo "bench-reset-skew-bad guayas_hes_intake_one_credit: not seen"; tail -4 $$log; status=1; \
	fi; \
	exit $$status
