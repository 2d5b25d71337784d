# ----------------------------------------------------------------------------
# ci.mk : checks run on every landing
# ----------------------------------------------------------------------------

CI_BUILD = build/ci

.PHONY: ci ci-model ci-bench ci-early ci-floorplan ci-selftests

# Order: quick checks first, then the flow, then the sign-off runs
ci: ci-model ci-flow ci-eqcheck ci-floorplan ci-selftests ci-bench ci-early
	@echo "ci: every check passed"

# ============================================================================
# Reference model and its vectors
# ============================================================================

ci-model:
	$(PYTHON) -m pytest -q model/tests
	$(PYTHON) model/gen_vectors.py --check

# ============================================================================
# Bench and mutants on both levels
# ============================================================================

# SIGNOFF OPEN (exit 0) is accepted: its misses stand in the pending lists
ci-bench:
	signoff run signoff/rdp_lane.toml --only lock,design,bench,mutants --out $(CI_BUILD)/bench_rdp_lane
	signoff run signoff/vostok_rdp.toml --only lock,design,bench,mutants --out $(CI_BUILD)/bench_vostok_rdp

# ============================================================================
# Constraints and taps before routing
# ============================================================================

# The partition on its placed DEF, the top on its synthesized netlist with
# the placed partition's views
ci-early: place-rdp_lane views-rdp_lane synth-vostok_rdp
	signoff run signoff/rdp_lane.toml --early $(LANE_BUILD)/place/rdp_lane.def --out $(CI_BUILD)/early_rdp_lane
	signoff run signoff/vostok_rdp.toml --early $(TOP_SYNTH)/vostok_rdp.v --out $(CI_BUILD)/early_vostok_rdp

# ============================================================================
# Floorplan targets and the self-tests of the project's own checks
# ============================================================================

ci-floorplan: check-floorplan check-floorplan-selftest

ci-selftests: check-selftests
