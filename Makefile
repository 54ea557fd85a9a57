# Guayas-HES build, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synth.mk
include tools/pnr.mk
-include tools/sim.mk
-include tools/top.mk
-include tools/equiv_release.mk
-include tools/mutant_proofs.mk
-include tools/vt_share.mk
include tests/formal/lane_top.mk
-include tools/gate_checks.mk
-include flow/ir_study.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CHECK_DIR := build/checks

.PHONY: help test model-check bump-check cases bench-all early-all ci-floorplan-hes_lane

help:
	@echo "make test               the checks that CI runs on every landing"
	@echo "make model-check        the reference model against its worked examples"
	@echo "make cases              regenerate tests/cases from the model"
	@echo "make bench-LEVEL        sign-off lock, design and bench of one level"
	@echo "make bench-stations     the reset runs with the white-box check of the intake stations"
	@echo "make bench-reset-skew   the rewrite ports with one core reset register taking the fall an edge late"
	@echo "make bench-gates        bench runs with the check that each SRAM's clock gate is open when enabled"
	@echo "make proof-gates        formal proof of the same on each SRAM wrapper"
	@echo "make equiv-release      the partitions' RTL against release 1.4's and the top's against 1.5's"
	@echo "make proof-policy-release  the policy against release 1.4's at its ports, and its response bus"
	@echo "make proof-policy-gates    formal proof that the policy's new clock gates open where needed"
	@echo "make mutants-LEVEL      sign-off mutants of one level"
	@echo "make proofs-lane-top    the lane against release 1.4, the held buses and the new clock gates"
	@echo "make bench-gate-checks  bench runs with the new clock gates checked against release 1.4's loads"
	@echo "make mutant-proofs      the listed mutants against the unmutated RTL, from reset"
	@echo "make mutant-proofs-top  the mutants marked for the top against the unmutated top, flat"
	@echo "make mutant-proofs-formal  the same mutants and the undecided ones with SymbiYosys, by parts"
	@echo "make early-LEVEL        early sign-off of constraints and taps (LEVEL_g1100 at 1.1 GHz)"
	@echo "make grade-check        both grades' configurations against their shared part"
	@echo "make power-report       power of every level at both grades, at full, half and no load"
	@echo "make power-units        the report again from the runs there, units beside release 1.4's"
	@echo "make ir-study           the top's drop against the partitions' view model, both grades"
	@echo "make vt-stages          the Vt mix of every saved layout stage of each level"
	@echo "make vt-revert-LEVEL    timing with one stage's SLVT cells given back their flavour"
	@echo "make vt-repair-start-LEVEL  the paths that the repair of that stage starts from"
	@echo "make synth-LEVEL, place-LEVEL, abstract-LEVEL, picture-LEVEL"
	@echo "make signoff            every level rebuilt to GDS and signed off, partitions first"
	@echo "make views-LEVEL        the views of one level in build/handoff, as committed in handoff/"
	@echo "make handoff            every view, GDS, netlist and SPEF, checked against handoff/MANIFEST"
	@echo "make check-lef          the built LEF views against their outlines and supply pin layers"
	@echo "make check-pin-map      the top's built LEF against the outline and pin map of release 1.1"
	@echo "LEVEL is hes_lane, hes_policy or guayas_hes; make signoff runs both grades of each"

# reference model and generated cases
model-check:
	python3 -m pytest -q model

cases:
	python3 model/make_cases.py --seed 1

# sign-off of the sources
bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/$*.bench

MUTANT_CORES ?= 8

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(MUTANT_CORES) --out build/signoff/$*.mutants

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/$*.coverage

bench-all: bench-guayas_hes bench-hes_lane bench-hes_policy

# early sign-off at each grade: the lane on its placed layout, the others on their netlists.
# $1 configuration name, $2 the target that builds $3, the layout or netlist
define early_run
.PHONY: early-$1
early-$1: $2
	$$(SIGNOFF) run signoff/$1.toml --early $3 -j $$(SIGNOFF_CORES) --out build/signoff/$1.early
endef

early_build_hes_lane = place-hes_lane
early_input_hes_lane = build/pnr/hes_lane/placed.def
early_build_hes_policy = synth-hes_policy
early_input_hes_policy = build/synth/hes_policy/synth.v
early_build_guayas_hes = synth-guayas_hes
early_input_guayas_hes = build/synth/guayas_hes/synth.v
$(foreach level,hes_lane hes_policy guayas_hes,$(foreach name,$(level) $(level)_g1100,\
  $(eval $(call early_run,$(name),$(early_build_$(level)),$(early_input_$(level))))))

early-all: $(foreach level,hes_lane hes_policy guayas_hes,early-$(level) early-$(level)_g1100)

# the locked limits and the design file of each 1.1 GHz configuration; the 1.0 GHz ones
# are checked with their bench
lock-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/$*.lock

# both grades' configurations against their shared part and generator
grade-check:
	python3 flow/grades.py --check

# the top's pin placement commands against the release 1.1 view they come from
pin-map-check:
	python3 flow/guayas_hes/pin_map.py --check

# The floorplan check fails on every item it can't pass. An item that stands
# in signoff/pending as LEVEL_floorplan_ITEM is reported and let through, so
# that a known miss does not hide a new one.
ci-floorplan-hes_lane: place-hes_lane
	@mkdir -p $(CHECK_DIR)
	@$(MAKE) --no-print-directory check-floorplan-hes_lane > $(CHECK_DIR)/floorplan_hes_lane.txt 2>&1; \
	cat $(CHECK_DIR)/floorplan_hes_lane.txt; \
	grep -q '^hes_lane: \(PASS\|FAIL\)$$' $(CHECK_DIR)/floorplan_hes_lane.txt || { echo "floorplan check did not finish"; exit 1; }; \
	unlisted=0; \
	for item in $$(sed -n 's/^FAIL \([a-z_ ]*\):.*/\1/p' $(CHECK_DIR)/floorplan_hes_lane.txt | tr ' ' '_'); do \
	  if grep -q "^hes_lane_floorplan_$$item[[:space:]]" signoff/pending; then \
	    echo "open, listed in signoff/pending: hes_lane_floorplan_$$item"; \
	  else \
	    echo "not listed in signoff/pending: hes_lane_floorplan_$$item"; unlisted=1; \
	  fi; \
	done; \
	exit $$unlisted

# Every shape of each level's LEF view inside its outline, and the supply pins on the
# straps alone that the next level joins: M5 in the lane, M6 in the policy, M9 at the top.
# The check reads the views that make handoff built, and fails on a missing one.
LEF_LEVELS := hes_lane hes_policy guayas_hes

.PHONY: check-lef check-lef-committed
check-lef:
	python3 flow/check_lef.py $(foreach level,$(LEF_LEVELS),$(HANDOFF_DIR)/lef/$(level).lef) \
	  --supply-layers hes_lane=M5 --supply-layers hes_policy=M6 --supply-layers guayas_hes=M9

# the same check on the committed views, for CI
check-lef-committed:
	$(MAKE) --no-print-directory check-lef HANDOFF_DIR=$(CURDIR)/handoff

# The top keeps the outline and signal pin map of release 1.1, so that a chip laid out for
# 1.1 takes either grade: SIZE and every signal pin's shapes against that release's LEF.
PIN_MAP_RELEASE = 2e1003a
.PHONY: check-pin-map check-pin-map-committed
check-pin-map:
	@mkdir -p $(CHECK_DIR)
	git show $(PIN_MAP_RELEASE):handoff/lef/guayas_hes.lef > $(CHECK_DIR)/guayas_hes_$(PIN_MAP_RELEASE).lef
	python3 flow/check_lef.py $(HANDOFF_DIR)/lef/guayas_hes.lef --pin-map $(CHECK_DIR)/guayas_hes_$(PIN_MAP_RELEASE).lef

check-pin-map-committed:
	$(MAKE) --no-print-directory check-pin-map HANDOFF_DIR=$(CURDIR)/handoff

# equivalence of the lane's last netlist in CI, the placed and scanned one
equiv-placed-hes_lane: place-hes_lane
	$(MAKE) --no-print-directory equiv-hes_lane EQ_NETLIST=build/pnr/hes_lane/placed.v

# The proof that each SRAM wrapper's clock gate passes every clk edge at which the macro
# is enabled and adds no edge of its own, with the bench's model of the gate cell. The
# cover tasks show that enabled edges, edges opened by scan_en and shut edges are reached.
GATE_PROOF_DIR ?= build/proof_gates
GATE_PROOF_TASKS := prove_256x128 prove_256x64 cover_256x128 cover_256x64

.PHONY: proof-gates
proof-gates:
	@mkdir -p $(GATE_PROOF_DIR)
	@status=0; for task in $(GATE_PROOF_TASKS); do \
	  (cd tests/formal && sby -f -d $(abspath $(GATE_PROOF_DIR))/$$task sram_gate.sby $$task) > $(GATE_PROOF_DIR)/$$task.log 2>&1; \
	  result=$$?; \
	  echo "proof-gates $$task: $$(grep -o 'DONE (.*)' $(GATE_PROOF_DIR)/$$task.log || echo 'no result')"; \
	  [ $$result -eq 0 ] || { grep -E 'failed assertion|unreached cover|ERROR' $(GATE_PROOF_DIR)/$$task.log | head -3; status=1; }; \
	done; exit $$status

# The policy of this tree against release 1.4's at the partition's ports, the
# properties of its response bus that the lane's proof assumes, and its new clock gates
# against the edges that need them. Each has a control on a bad copy of the RTL
# (tests/formal/policy_bad.toml) that must fail. Release 1.4's RTL comes from git with
# its modules renamed, and POLICY_PROOF_TREE names another checkout whose RTL stands
# for this tree's. Only the expected answer passes: a time-out or an undecided proof
# fails the target and is listed as open.
POLICY_PROOF_DIR ?= build/proof_policy
POLICY_PROOF_TREE ?= .
POLICY_PROOF_RELEASE ?= 64ee1e6
POLICY_PROOF_TIMEOUT ?= 7200
POLICY_RELEASE_TASKS ?= compare:PASS compare_bad_odd:FAIL hold:PASS hold_bad_length:FAIL
POLICY_GATE_TASKS ?= gates:PASS gates_bad_odd:FAIL gates_bad_reset:FAIL
policy_proof_rtl := rtl/hes_pkg.sv rtl/common rtl/policy
policy_release_trees := reference current bad_odd bad_length
policy_gate_trees := current bad_odd bad_reset

# $1 target, $2 folder of the proof's inputs, $3 SymbiYosys file, $4 tasks as
# NAME:ANSWER, run side by side
define policy_proof_run
work=$(abspath $(POLICY_PROOF_DIR)); \
for entry in $4; do \
  task=$${entry%%:*}; \
  ( start=$$(date +%s); \
    (cd $$work/$2 && timeout $(POLICY_PROOF_TIMEOUT) sby -f -d $$work/$$task $3 $$task) \
      > $$work/$$task.log 2>&1 < /dev/null; \
    echo $$(( $$(date +%s) - start )) > $$work/$$task.seconds ) & \
done; wait; \
status=0; for entry in $4; do \
  task=$${entry%%:*}; expect=$${entry##*:}; \
  result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$work/$$task.log | tail -1); result=$${result:-TIMEOUT}; \
  if [ "$$result" = "$$expect" ]; then verdict="as expected"; \
  elif [ "$$result" = PASS ] || [ "$$result" = FAIL ]; then verdict=WRONG; status=1; \
  else verdict=OPEN; status=1; fi; \
  echo "$1 $$task: $$result, expected $$expect, $$verdict, $$(cat $$work/$$task.seconds) s"; \
  if [ "$$result" = FAIL ]; then grep -m 3 -E 'Assert failed|failed assertion' $$work/$$task.log | sed 's/^/  /'; fi; \
done; exit $$status
endef

.PHONY: proof-policy-release proof-policy-gates policy-proof-tree

# The RTL of both releases and the bad copies, as written for the gate proofs and with
# every clock gate rewritten as an enable for the proofs against release 1.4.
policy-proof-tree:
	@work=$(abspath $(POLICY_PROOF_DIR)); rm -rf $$work/tree $$work/in_gates $$work/in_release; \
	mkdir -p $$work/tree/current $$work/in_gates $$work/in_release; \
	python3 tests/formal/release_rtl.py $(POLICY_PROOF_RELEASE) $$work/tree/reference --suffix _r14 \
	  --folders common policy > /dev/null || exit 1; \
	tar -C $(POLICY_PROOF_TREE) -cf - $(policy_proof_rtl) | tar -x -C $$work/tree/current || exit 1; \
	for bad in $(patsubst bad_%,%,$(filter bad_%,$(policy_release_trees) $(policy_gate_trees))); do \
	  python3 tests/formal/bad_copy.py tests/formal/policy_bad.toml $$bad $$work/tree/current \
	    $$work/tree/bad_$$bad > /dev/null || exit 1; \
	done; \
	for tree in $$(ls $$work/tree); do \
	  (cd $$work/tree/$$tree && ls rtl/hes_pkg.sv rtl/common/*.sv rtl/policy/*.sv) | sed "s|^|$$tree/|" > $$work/tree/$$tree.f; \
	done; \
	for tree in $(policy_gate_trees); do cp -r $$work/tree/$$tree $$work/tree/$$tree.f $$work/in_gates/; done; \
	for tree in $(policy_release_trees); do cp -r $$work/tree/$$tree $$work/tree/$$tree.f $$work/in_release/; done; \
	(cd $$work/in_release && python3 $(CURDIR)/tests/formal/gates_as_enables.py $$(cat *.f)) || exit 1; \
	cp tests/formal/fakeram_free.sv tests/formal/reset_window.sv tests/formal/policy_release_formal.sv \
	  tests/formal/policy_hold_formal.sv tests/formal/policy_release.sby $$work/in_release/; \
	cp tb/cells/ICGx1_ASAP7_75t_R.sv tests/formal/fakeram_free.sv tests/formal/policy_gates.sby \
	  tests/policy_gate_check.sv $$work/in_gates/

proof-policy-release: policy-proof-tree
	@$(call policy_proof_run,$@,in_release,policy_release.sby,$(POLICY_RELEASE_TASKS))

proof-policy-gates: policy-proof-tree
	@$(call policy_proof_run,$@,in_gates,policy_gates.sby,$(POLICY_GATE_TASKS))

# The mutants that the equivalence checker leaves open, decided with SymbiYosys on the
# blocks that tests/cases/mutants/formal.toml names, each part with a control that must
# fail. A task with a tree gets the mutant's copy of the sources and the unmutated ones
# in a folder of its own; the others read the sources in place. The answers are judged
# against the list's claims and signoff/pending, as make mutant-proofs does.
FORMAL_MUTANT_DIR ?= build/mutants/formal
FORMAL_LIST := tests/cases/mutants/formal.toml
formal_sources := rtl/hes_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/policy/*.sv rtl/top/*.sv)) \
  tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: mutant-proofs-formal
mutant-proofs-formal:
	@rm -rf $(FORMAL_MUTANT_DIR); mkdir -p $(FORMAL_MUTANT_DIR)
	@python3 tests/mutants.py tasks $(FORMAL_LIST) > $(FORMAL_MUTANT_DIR)/tasks.txt
	@while read name file task mutant rename timeout; do \
	  work=$(abspath $(FORMAL_MUTANT_DIR))/$$name; folder=tests/formal; mkdir -p $$work; \
	  if [ $$mutant != - ]; then \
	    folder=$$work/in; mkdir -p $$folder/base; \
	    cp tests/formal/$$file tests/formal/*_formal.sv tests/formal/reset_window.sv $$folder/; \
	    cp --parents $(formal_sources) $$folder/base/; \
	    python3 tests/mutants.py copy $(MUTANT_LIST) $$mutant --root . --out $$folder/tree $(formal_sources) > /dev/null || exit 1; \
	    if [ $$rename != - ]; then \
	      sed 's/^module \([a-z_]*\)$$/module \1_mutant/' $$folder/tree/$$rename > $$folder/$$(basename $$rename .sv)_mutant.sv; \
	    fi; \
	  fi; \
	  start=$$(date +%s); \
	  (cd $$folder && timeout $$timeout sby -f -d $$work/run $$file $$task) > $$work/sby.log 2>&1 < /dev/null; \
	  result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$work/sby.log | tail -1); \
	  echo "$$name $${result:-TIMEOUT} $$(( $$(date +%s) - start ))" | tee -a $(FORMAL_MUTANT_DIR)/runs.txt; \
	done < $(FORMAL_MUTANT_DIR)/tasks.txt
	@python3 tests/mutants.py answers $(FORMAL_LIST) $(FORMAL_MUTANT_DIR)/runs.txt > $(FORMAL_MUTANT_DIR)/results.txt
	python3 tests/mutants.py check $(MUTANT_LIST) $(FORMAL_MUTANT_DIR)/results.txt --names $$(cut -d' ' -f1 $(FORMAL_MUTANT_DIR)/results.txt)

# the top's bump feed points in its sign-off configuration, against their generator
bump-check:
	python3 flow/guayas_hes/bumps.py --check

# what CI runs: every step, even after a failure, then a count
TEST_STEPS := model-check bump-check grade-check pin-map-check check-lef-committed check-pin-map-committed \
  bench-guayas_hes bench-stations bench-hes_lane bench-hes_policy \
  lock-guayas_hes_g1100 lock-hes_lane_g1100 lock-hes_policy_g1100 \
  place-hes_lane equiv-placed-hes_lane early-hes_lane early-hes_policy early-guayas_hes \
  early-hes_lane_g1100 early-hes_policy_g1100 early-guayas_hes_g1100 \
  ci-floorplan-hes_lane mutants-guayas_hes mutants-hes_lane mutants-hes_policy \
  coverage-guayas_hes coverage-hes_lane coverage-hes_policy \
  equiv-release proof-gates bench-gates proof-policy-gates proof-policy-release

# the lane's and the top's gate checks and held buses, proved in about three minutes
TEST_STEPS += proof-gates-lane-top proof-holds-lane-top bench-gate-checks bench-gate-checks-bad

# the rewrite ports under core reset skew, and the bad copies that the bench must fail
TEST_STEPS += bench-reset-skew bench-reset-skew-bad

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== make $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The whole sign-off, outside CI: every level is built to GDS from its sources and judged
# by the sign-off command and the project's own checks, the partitions first, since the
# top reads their views. Every step runs even after a failure, and the verdicts and a
# count follow. A sign-off run whose failures are all in signoff/pending ends OPEN.
# Each level is built once and signed off at both grades, 1.0 GHz (LEVEL) and 1.1 GHz
# (LEVEL_g1100). SIGNOFF_FLAGS=--release applies the release bars at every level.
SIGNOFF_RUN_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff_level_steps = route-$1 gds-$1 picture-routed-$1 clock-report-$1 check-routed-$1 \
  scan-flush-routed-$1 hold-report-$1
SIGNOFF_STEPS := $(call signoff_level_steps,hes_lane) abstract-hes_lane views-hes_lane \
  signoff-run-hes_lane signoff-run-hes_lane_g1100 \
  $(call signoff_level_steps,hes_policy) abstract-hes_policy views-hes_policy \
  signoff-run-hes_policy signoff-run-hes_policy_g1100 \
  $(call signoff_level_steps,guayas_hes) flat-timing clock-report-flat bus-report \
  views-guayas_hes signoff-run-guayas_hes signoff-run-guayas_hes_g1100 power-report reset-x handoff \
  check-lef check-pin-map

.PHONY: signoff
signoff:
	@passed=0; failed=0; rm -f build/signoff/verdicts.txt; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	cat build/signoff/verdicts.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-run-%:
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_RUN_CORES) --out build/signoff/$* 2>&1 | tee build/signoff/$*.log; \
	status=$${PIPESTATUS[0]}; tail -1 build/signoff/$*.log >> build/signoff/verdicts.txt; exit $$status

# Metal-only ECO trial: the intake stations' reset change of release 1.1, made by metal
# alone on a layout of the top that was built with the reset path of release 1.0 and
# holds the spare cells. The base tree is a copy of HEAD with eco/base_intake_reset.patch
# applied, which undoes that change alone, and it has a build folder of its own. The
# stage takes its scripts from this tree, not from the copy. The trial is not released.
-include tools/eco.mk

# the trial's sign-off configurations read the base tree's build here
ECO_BASE = build/eco/base
ECO_BASE_PATCH = eco/base_intake_reset.patch
ECO_SIGNOFF_OUT ?= build/signoff/guayas_hes.eco_trial
ECO_SIGNOFF_OUT_G1100 ?= build/signoff/guayas_hes_g1100.eco_trial
eco_base_work = $(ECO_BASE)/build/pnr/guayas_hes

.PHONY: eco-base-tree eco-base eco-trial eco-equiv eco-config-check eco-partition-check \
  eco-signoff eco-signoff-g1100

eco-base-tree:
	@mkdir -p $(ECO_BASE)/build
	find $(ECO_BASE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive HEAD | tar -x -C $(ECO_BASE)
	patch -d $(ECO_BASE) -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$(ECO_BASE_PATCH)

# The top's GDS merge takes the partitions' GDS only where they exist when it starts.
eco-base: eco-base-tree
	$(MAKE) -C $(ECO_BASE) gds-hes_lane gds-hes_policy abstract-hes_lane abstract-hes_policy
	$(MAKE) -C $(ECO_BASE) route-guayas_hes gds-guayas_hes

eco-trial: eco-equiv

$(eco_base_work)/eco/final.def $(eco_base_work)/eco/final.v &: FORCE
	$(MAKE) -C $(ECO_BASE) eco-change ECO_SCRIPTS=$(CURDIR)/flow/eco ECO_ROUTE=$(CURDIR)/tools/eco_route.tcl

# the changed netlist against this tree's RTL
eco-equiv: $(eco_base_work)/eco/final.v
	$(MAKE) --no-print-directory equiv-guayas_hes EQ_NETLIST=$<

# Both grades' trial configurations come from the top's own (flow/eco/trial_config.py),
# and the 1.0 GHz one carries the bump list that bumps.py checks.
eco-config-check:
	python3 flow/eco/trial_config.py --check
	python3 flow/guayas_hes/bumps.py --check

# The trial's sign-off takes the partitions' own sign-off runs of this tree, so the base
# tree's partitions must be this tree's: the same routed DEF and views. Their GDS differ
# only in the stream's time stamps. The base-layer check is the sign-off's frozen check,
# and each configuration's two faults show it failing on a moved cell and on a swapped
# master.
eco_partition_files = $(foreach level,$(PNR_PARTITIONS),build/pnr/$(level)/final.def build/pnr/$(level)/$(level).lef \
  $(foreach corner,$(PNR_CORNERS),build/pnr/$(level)/$(level)_$(corner).lib))

eco-partition-check:
	@for file in $(eco_partition_files); do \
	  cmp -s $$file $(ECO_BASE)/$$file || { echo "the base tree's $$file differs from this tree's"; exit 1; }; \
	done; echo "the base tree's partitions are this tree's: $(words $(eco_partition_files)) files equal"

eco-signoff: eco-partition-check eco-config-check
	$(SIGNOFF) run signoff/guayas_hes.eco_trial.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_RUN_CORES) --out $(ECO_SIGNOFF_OUT)

eco-signoff-g1100: eco-partition-check eco-config-check
	$(SIGNOFF) run signoff/guayas_hes_g1100.eco_trial.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_RUN_CORES) --out $(ECO_SIGNOFF_OUT_G1100)

# Power report at both grades and three loads: the cases workload, half_load and idle of
# tests/cases, each a power-only sign-off run of the level's own configuration with
# -D load=NAME, into build/signoff/power.CONFIGURATION.LOAD, then the report of all
# eighteen in build/power/. Each run counts the traffic window that its case prints,
# and the workload's runs also give the static drop at that power. The top's runs count
# the partitions at the partitions' own sign-off runs, which must be there.
# power-report-only writes the report again from the runs that are there, and
# power-report-check runs it on small inputs of tests/cases/power_report, where one
# gated clock net has no simulated activity and two runs have no window or a short one,
# and the unit table of the bad runs has a line that can't be read and lacks a run.

# the longest runs first
POWER_CONFIGS := guayas_hes guayas_hes_g1100 hes_policy hes_policy_g1100 hes_lane hes_lane_g1100
POWER_LOADS := workload half_load idle
POWER_RUNS := $(foreach config,$(POWER_CONFIGS),$(foreach load,$(POWER_LOADS),$(config).$(load)))
POWER_JOBS ?= 4
POWER_CORES ?= 2
POWER_DIR := build/power
POWER_CASES := tests/cases/power_report

.PHONY: power-report power-runs power-report-only power-report-check power-units power-units-before $(addprefix power-run-,$(POWER_RUNS))

power-report:
	@$(MAKE) --no-print-directory -k -j $(POWER_JOBS) power-runs; status=$$?; \
	$(MAKE) --no-print-directory power-report-only || status=1; \
	exit $$status

power-runs: $(addprefix power-run-,$(POWER_RUNS))

$(addprefix power-run-,$(POWER_RUNS)): power-run-%:
	@mkdir -p build/signoff
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/$(basename $*).toml --only power$(if $(filter %.workload,$*),$(comma)ir) \
	  -D load=$(subst .,,$(suffix $*)) \
	  -j $(POWER_CORES) --out build/signoff/power.$* > build/signoff/power.$*.log 2>&1; status=$$?; \
	echo "power.$*: $$(tail -1 build/signoff/power.$*.log) ($$(( $$(date +%s) - start )) s)"; \
	exit $$status

# The report sets each unit's power beside release 1.4's, from the committed table that
# power-units-before wrote from that release's runs (POWER_BEFORE_RUNS, a build/signoff
# folder of a clean clone of 64ee1e6).
POWER_BEFORE := runs/power_units_1_4.tsv

power-report-only:
	@mkdir -p $(POWER_DIR)
	python3 flow/power_report.py --runs build/signoff --before $(POWER_BEFORE) --out $(POWER_DIR)/power_report.txt

power-units: power-report-only

power-units-before:
	@test -d "$(POWER_BEFORE_RUNS)" || { echo "POWER_BEFORE_RUNS must name the release's build/signoff folder"; exit 1; }
	python3 flow/power_report.py --runs $(POWER_BEFORE_RUNS) --partitions $(POWER_BEFORE_RUNS) \
	  --write-units $(POWER_BEFORE) --units-title "Power by unit and group of release 1.4 (release run, commit 64ee1e6), mW over the traffic window" \
	  --out $(POWER_DIR)/power_report_before.txt

power-report-check:
	@mkdir -p $(CHECK_DIR)
	python3 flow/power_report.py --runs $(POWER_CASES)/good --partitions $(POWER_CASES)/good \
	  --pending $(POWER_CASES)/pending --configs hes_lane hes_policy guayas_hes --loads workload idle \
	  --write-units $(CHECK_DIR)/power_units_good.tsv --out $(CHECK_DIR)/power_report_good.txt
	python3 flow/power_report.py --runs $(POWER_CASES)/good --partitions $(POWER_CASES)/good \
	  --pending $(POWER_CASES)/pending --configs hes_lane hes_policy guayas_hes --loads workload idle \
	  --before $(CHECK_DIR)/power_units_good.tsv --out $(CHECK_DIR)/power_report_good_before.txt > /dev/null
	@if python3 flow/power_report.py --runs $(POWER_CASES)/bad --runs $(POWER_CASES)/good \
	  --partitions $(POWER_CASES)/good --pending $(POWER_CASES)/pending --before $(POWER_CASES)/bad_units.tsv \
	  --configs hes_lane hes_policy guayas_hes --loads workload idle --out $(CHECK_DIR)/power_report_bad.txt > $(CHECK_DIR)/power_report_bad.log 2>&1; then \
	  echo "power-report-check: the report passed the bad runs"; exit 1; \
	fi; \
	grep '^FAIL' $(CHECK_DIR)/power_report_bad.log; \
	status=0; \
	for expected in 'gated net .* u_template.u_gate' 'power.guayas_hes.idle: the run printed no window' \
	  'power.hes_policy.workload: the window, .* is shorter than the traffic' \
	  'unit table .*bad_units.tsv: line 5 can.t be read' 'unit table .*bad_units.tsv: no rows of power.guayas_hes.idle'; do \
	  grep -q "^FAIL $$expected" $(CHECK_DIR)/power_report_bad.log || \
	    { echo "power-report-check: the bad runs did not fail on: $$expected"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "power-report-check: PASS, the bad runs fail on their gated net, a missing window and a short one, the unit table on an unread line and missing rows"

TEST_STEPS += power-report-check
