# Proofs of the lane, the top's own logic and its AHB port against release 1.4, of what
# the partitions' proofs take of their inputs, and of the clock gates of release 1.5
# against the load conditions of release 1.4. lane_top_proofs.toml lists the runs, each with
# the answer it must give; a target fails on any other answer, a time-out included.
PROOF_RELEASE ?= 64ee1e6
PROOF_DIR ?= build/proofs_lane_top
proof_runner = python3 tests/formal/lane_top_proofs.py --reference $(PROOF_RELEASE)

.PHONY: proof-lane-release proof-lane-release-bounded proof-top-release proof-holds-lane-top proof-gates-lane-top \
  proofs-lane-top

proof-lane-release:
	$(proof_runner) --group lane-release --out $(PROOF_DIR)/lane_release

# a bounded run of the same harness, for a quick look at a change
proof-lane-release-bounded:
	$(proof_runner) --group lane-release-bounded --out $(PROOF_DIR)/lane_release_bounded

proof-top-release:
	$(proof_runner) --group top-release --out $(PROOF_DIR)/top_release

proof-holds-lane-top:
	$(proof_runner) --group holds --out $(PROOF_DIR)/holds

proof-gates-lane-top:
	$(proof_runner) --group gates --out $(PROOF_DIR)/gates

# every group, even after a failure
proofs-lane-top:
	@failed=0; \
	for target in proof-holds-lane-top proof-gates-lane-top proof-top-release proof-lane-release; do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "proofs-lane-top: $$failed of 4 groups failed or open"; \
	[ $$failed -eq 0 ]
