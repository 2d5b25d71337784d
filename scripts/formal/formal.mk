# ----------------------------------------------------------------------------
# formal.mk : formal runs on the surviving mutants
# ----------------------------------------------------------------------------

PYTHON       ?= python3
FORMAL_BUILD  = build/formal
FORMAL_INPUTS = $(wildcard scripts/formal/*.sv scripts/formal/*.v scripts/formal/*.tcl) \
                $(wildcard rtl/*.sv) scripts/sim/clock_gates.v rtl/sim/fakeregfile_64x64.v

# Each run is one task of mutants.sby. A search expects the difference that
# it finds, and a self-test the failure of a mutant that the bench catches.
# A proof takes two threads, so at most -j 2.
FORMAL_PROOFS    = equal_2 equal_4_writes equal_96 equal_105
FORMAL_SEARCHES  = run_pattern differs_4
FORMAL_SELFTESTS = selftest_all selftest_valid selftest_writes

# Signals of each search's trace table
FORMAL_TRACE_run_pattern = lane_clk core_clk lane_rst_n core_rst_n cfg_rst_n cfg_update cfg_lane_en run hold
FORMAL_TRACE_differs_4   = lane_clk core_clk lane_rst_n core_rst_n cfg_rst_n cfg_update cfg_lane_en \
                           cfg_vld_delay cfg_offset fifo_release fifo_rd_en phy_vld u_gold.run \
                           u_gold.rd_valid u_mutant.rd_valid

.PHONY: formal-mutants formal-mutants-selftest FORCE
.PRECIOUS: $(FORMAL_BUILD)/models/%.il

FORCE:

formal-mutants: $(foreach task,$(FORMAL_PROOFS) $(FORMAL_SEARCHES),$(FORMAL_BUILD)/$(task).result)
	@cat $^
	@echo "formal-mutants: every proof and search gave its expected result"

formal-mutants-selftest: $(foreach task,$(FORMAL_SELFTESTS),$(FORMAL_BUILD)/$(task).result)
	@cat $^
	@echo "formal-mutants-selftest: the caught mutant fails in every comparison"

# ============================================================================
# Models
# ============================================================================

$(FORMAL_BUILD)/models/%.il: $(FORMAL_INPUTS)
	@mkdir -p $(dir $@)
	@rm -f $@
	yosys -q -l $(FORMAL_BUILD)/models/$*.log -p "tcl scripts/formal/build_model.tcl $* $@.part" > /dev/null 2>&1 \
	  || { tail -n 20 $(FORMAL_BUILD)/models/$*.log; exit 1; }
	@mv $@.part $@

# ============================================================================
# Runs
# ============================================================================

# sby exits 0 only on the status that the task expects. The status file and,
# for a failure, the trace are checked as well, so that a run cut short never
# passes.
formal_expect = $(if $(filter $(1),$(FORMAL_PROOFS)),PASS,FAIL)

$(FORMAL_BUILD)/%.result: $(FORMAL_BUILD)/models/%.il FORCE
	@rm -f $@
	@echo "formal: $* (expects $(call formal_expect,$*))"
	@timeout 600 sby -f -d $(FORMAL_BUILD)/$* scripts/formal/mutants.sby $* > $(FORMAL_BUILD)/$*.log 2>&1 \
	  || { tail -n 15 $(FORMAL_BUILD)/$*.log; echo "formal: $* did not give $(call formal_expect,$*)"; exit 1; }
	@test -f $(FORMAL_BUILD)/$*/$(call formal_expect,$*) \
	  || { echo "formal: $* has no $(call formal_expect,$*) status"; exit 1; }
	@if [ "$(call formal_expect,$*)" = FAIL ]; then \
	  test -f $(FORMAL_BUILD)/$*/engine_0/trace.vcd || { echo "formal: $* has no trace"; exit 1; }; \
	  if [ -n "$(FORMAL_TRACE_$*)" ]; then \
	    $(PYTHON) scripts/formal/trace_table.py $(FORMAL_BUILD)/$*/engine_0/trace.vcd $(FORMAL_TRACE_$*) \
	      > $(FORMAL_BUILD)/$*/trace.txt || exit 1; \
	  fi; \
	fi
	@{ echo "$*: $(call formal_expect,$*) as expected"; \
	   grep -E "summary: +(successful|failed|counterexample)|summary: Elapsed clock" $(FORMAL_BUILD)/$*.log \
	     | sed -e 's/^SBY [0-9:]* \[[^]]*\] summary: */  /'; } > $@
