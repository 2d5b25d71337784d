# ----------------------------------------------------------------------------
# ci.mk : checks run on every landing
# ----------------------------------------------------------------------------

CI_BUILD = build/ci

.PHONY: ci ci-model ci-bench ci-early ci-floorplan ci-selftests

# Order: quick checks first, then the flow, then the sign-off runs
ci: ci-model ci-flow ci-equivalence ci-floorplan ci-selftests ci-bench ci-early
	@echo "ci: every check passed"

# ============================================================================
# Reference model and its vectors
# ============================================================================

ci-model:
	$(PYTHON) -m pytest -q model/tests
	$(PYTHON) model/gen_vectors.py --check

# ============================================================================
# Bench, coverage and mutants on both levels
# ============================================================================

# SIGNOFF OPEN (exit 0) is accepted: its misses stand in the pending lists.
# The two levels run side by side, since the top's mutants take longest.
.PHONY: ci-bench-rdp_lane ci-bench-vostok_rdp

ci-bench:
	$(MAKE) --no-print-directory -j 2 ci-bench-rdp_lane ci-bench-vostok_rdp

ci-bench-rdp_lane:
	@mkdir -p $(CI_BUILD)
	CORE_PERIOD_PS=1000 signoff run signoff/rdp_lane.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/bench_rdp_lane \
	  > $(CI_BUILD)/bench_rdp_lane.log 2>&1; status=$$?; cat $(CI_BUILD)/bench_rdp_lane.log; exit $$status

ci-bench-vostok_rdp:
	@mkdir -p $(CI_BUILD)
	CORE_PERIOD_PS=1000 signoff run signoff/vostok_rdp.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/bench_vostok_rdp \
	  > $(CI_BUILD)/bench_vostok_rdp.log 2>&1; status=$$?; cat $(CI_BUILD)/bench_vostok_rdp.log; exit $$status

# ============================================================================
# Constraints and taps before routing
# ============================================================================

# The partition on its placed DEF, the top on its synthesized netlist with
# the placed partition's views
ci-early: place-rdp_lane views-rdp_lane synth-vostok_rdp
	CORE_PERIOD_PS=1000 signoff run signoff/rdp_lane.toml --early $(LANE_BUILD)/place/rdp_lane.def --out $(CI_BUILD)/early_rdp_lane
	CORE_PERIOD_PS=1000 signoff run signoff/vostok_rdp.toml --early $(TOP_SYNTH)/vostok_rdp.v --out $(CI_BUILD)/early_vostok_rdp

# ============================================================================
# Floorplan targets and the self-tests of the project's own checks
# ============================================================================

ci-floorplan: check-floorplan check-floorplan-selftest

ci-selftests: check-selftests
