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
