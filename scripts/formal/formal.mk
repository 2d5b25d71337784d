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

# ============================================================================
# Run pattern of the partition under input rules
# ============================================================================

# The partition alone, with both clocks at one rate and free inputs, is held
# to the run pattern that the frame proof equal_4_writes assumes. Each run
# takes a rule set: least cfg_rst_n length in core cycles, cycles without
# cfg_update after cfg_rst_n rises, least cfg_update spacing (0 for none),
# lane resets free, core resets free, and clocks (0 jittering phase, 2 a
# fixed quarter-step phase). spaced_* take the eight-cycle reset with
# cfg_update pulses three cycles apart, frozen_* the pulses that the top gave
# before the hold (2 to 6 cycles, the first cfg_update 5 cycles after the reset,
# the next 6 later). pulses_offset allows pulses two cycles apart and finds
# the pattern broken through lane and core resets; short_offset is the
# self-test. A seventh rule sets the power-up reset edges (2 if not given).
# pulses_quiet_core has no core reset after power-up, and its break rests on
# the states that a two-edge power-up leaves. pulses_clean holds every reset
# for twelve edges first, with core resets during a lane reset's handshake,
# and must find no break in 400 steps. short_clean does the same with
# cfg_rst_n pulses shorter than the rules allow and no lane or core reset
# after power-up, and its trace drives the partition bench of mutant 4.
#
# An eighth rule selects the lane reset status property in place of the run
# pattern: sts_lane_reset stays high for two core cycles or more. The
# status_* runs take every input rule free and must end in a proof by PDR,
# since k-induction does not close on the synchronizers' unreachable states.
# status_1_2 is the self-test on release 1.2's rdp_lane_reset.sv and must fail.
# status_slow lets the lane clock run slower than the core clock, down to
# three quarters of its rate, and must end in a proof; status_slower lets it
# fall to two thirds and must fail, which bounds the wait of the lane reset
# handshake and shows the slower model able to break the property.
#
# The same slower clocks hold the run pattern. top_slow takes the eight-cycle
# reset with cfg_update pulses six cycles apart, the least that the top's
# register writes give, with the lane clock down to three quarters of the
# core clock's rate, and must end in a proof by PDR. With the lane clock
# losing a quarter period at most once in sixteen steps, as an asynchronous
# lane clock of the same rate does now and then, spaced4_slip (pulses four
# cycles apart) must end in a proof and spaced_slip (three apart, the rule
# of spaced_*, proved at one rate) must fail.
CFG_HOLD_BUILD   = $(FORMAL_BUILD)/cfg_hold
CFG_HOLD_PROOFS  = spaced_offset spaced_jitter frozen_offset frozen_jitter
CFG_HOLD_STATUS  = status_offset status_jitter status_slow top_slow spaced4_slip
CFG_HOLD_FAILS   = pulses_offset short_offset pulses_quiet_core short_clean status_1_2 status_slower \
                   spaced_slip
CFG_HOLD_BOUNDED = pulses_clean
CFG_HOLD_COVERS  = spaced_cover
CFG_HOLD_DEPTH   = 400

CFG_HOLD_spaced_offset = 8 0 3 1 1 2
CFG_HOLD_spaced_jitter = 8 0 3 1 1 0
CFG_HOLD_frozen_offset = 2 4 5 1 1 2
CFG_HOLD_frozen_jitter = 2 4 5 1 1 0
CFG_HOLD_pulses_offset = 8 0 2 1 1 2
CFG_HOLD_short_offset  = 1 0 0 1 1 2
CFG_HOLD_spaced_cover  = 8 0 3 1 1 2

CFG_HOLD_pulses_quiet_core = 8 0 2 1 0 2
CFG_HOLD_pulses_clean      = 8 0 2 1 1 2 12
CFG_HOLD_short_clean       = 1 0 2 0 0 2 12

CFG_HOLD_status_offset = 1 0 0 1 1 2 12 1
CFG_HOLD_status_jitter = 1 0 0 1 1 0 12 1
CFG_HOLD_status_slow   = 1 0 0 1 1 3 12 1
CFG_HOLD_status_1_2    = 1 0 0 1 1 2 12 1
CFG_HOLD_status_slower = 1 0 0 1 1 4 12 1

CFG_HOLD_top_slow      = 8 0 6 1 1 3
CFG_HOLD_spaced4_slip  = 8 0 4 1 1 5
CFG_HOLD_spaced_slip   = 8 0 3 1 1 5

# Release 1.2's RTL for the self-test, the lane reset block from its commit
CFG_HOLD_RELEASE        = 76154f9
CFG_HOLD_RTL_1_2        = $(CFG_HOLD_BUILD)/release_1_2
CFG_HOLD_RTL_status_1_2 = $(CFG_HOLD_RTL_1_2)

CFG_HOLD_INPUTS = $(wildcard scripts/formal/clock_*.v) scripts/formal/cfg_hold_check.sv \
                  scripts/formal/cfg_hold_model.tcl $(wildcard rtl/rdp_*.sv) \
                  scripts/sim/clock_gates.v rtl/sim/fakeregfile_64x64.v

cfg_hold_expect = $(if $(filter $(1),$(CFG_HOLD_FAILS)),FAIL,PASS)

.PHONY: formal-cfg-hold
.PRECIOUS: $(CFG_HOLD_BUILD)/models/%.il

formal-cfg-hold: $(foreach task,$(CFG_HOLD_PROOFS) $(CFG_HOLD_STATUS) $(CFG_HOLD_FAILS) $(CFG_HOLD_BOUNDED) \
                   $(CFG_HOLD_COVERS),$(CFG_HOLD_BUILD)/$(task).result)
	@cat $^
	@echo "formal-cfg-hold: every proof, search and cover gave its expected result"

$(CFG_HOLD_RTL_1_2)/rdp_lane_reset.sv: $(wildcard rtl/rdp_*.sv)
	@mkdir -p $(dir $@)
	cp rtl/rdp_*.sv $(dir $@)
	git show $(CFG_HOLD_RELEASE):rtl/rdp_lane_reset.sv > $@.part && mv $@.part $@

$(CFG_HOLD_BUILD)/models/status_1_2.il: $(CFG_HOLD_RTL_1_2)/rdp_lane_reset.sv

$(CFG_HOLD_BUILD)/models/%.il: $(CFG_HOLD_INPUTS)
	@mkdir -p $(dir $@)
	@rm -f $@
	yosys -q -l $(CFG_HOLD_BUILD)/models/$*.log \
	  -p "tcl scripts/formal/cfg_hold_model.tcl $(CFG_HOLD_$*) $@.part $(or $(CFG_HOLD_RTL_$*),rtl)" > /dev/null 2>&1 \
	  || { tail -n 20 $(CFG_HOLD_BUILD)/models/$*.log; exit 1; }
	@mv $@.part $@

# A proof must end in k-induction or PDR, a bounded search in all its steps,
# a search in a trace, a cover in a reached cover statement
$(CFG_HOLD_BUILD)/%.result: $(CFG_HOLD_BUILD)/models/%.il FORCE
	@rm -f $@
	@echo "formal: $* (expects $(call cfg_hold_expect,$*))"
	@timeout 1500 sby -f -d $(CFG_HOLD_BUILD)/$* scripts/formal/cfg_hold.sby $* > $(CFG_HOLD_BUILD)/$*.log 2>&1 \
	  || { tail -n 15 $(CFG_HOLD_BUILD)/$*.log; echo "formal: $* did not give $(call cfg_hold_expect,$*)"; exit 1; }
	@test -f $(CFG_HOLD_BUILD)/$*/$(call cfg_hold_expect,$*) \
	  || { echo "formal: $* has no $(call cfg_hold_expect,$*) status"; exit 1; }
	@if [ -n "$(filter $*,$(CFG_HOLD_PROOFS))" ]; then \
	  grep -q "successful proof by k-induction" $(CFG_HOLD_BUILD)/$*.log || { echo "formal: $* has no induction"; exit 1; }; \
	elif [ -n "$(filter $*,$(CFG_HOLD_STATUS))" ]; then \
	  grep -q "engine_0 (abc pdr) returned PASS" $(CFG_HOLD_BUILD)/$*.log || { echo "formal: $* has no proof"; exit 1; }; \
	elif [ -n "$(filter $*,$(CFG_HOLD_BOUNDED))" ]; then \
	  grep -q "No output asserted in $(CFG_HOLD_DEPTH) frames" $(CFG_HOLD_BUILD)/$*.log \
	    || { echo "formal: $* did not reach step $(CFG_HOLD_DEPTH)"; exit 1; }; \
	elif [ -n "$(filter $*,$(CFG_HOLD_COVERS))" ]; then \
	  grep -q "reached cover statement" $(CFG_HOLD_BUILD)/$*.log || { echo "formal: $* reached no cover"; exit 1; }; \
	else \
	  test -f $(CFG_HOLD_BUILD)/$*/engine_0/trace.vcd || { echo "formal: $* has no trace"; exit 1; }; \
	  $(PYTHON) scripts/formal/trace_table.py $(CFG_HOLD_BUILD)/$*/engine_0/trace.vcd lane_clk core_clk lane_rst_n \
	    core_rst_n cfg_rst_n cfg_update cfg_lane_en u_lane.run u_lane.hold u_lane.u_reset.status_q \
	    u_lane.u_config.request_q u_lane.u_config.ack_q u_lane.u_config.lane_en_q u_lane.u_reset.ack_q \
	    u_lane.sts_lane_reset > $(CFG_HOLD_BUILD)/$*/trace.txt || exit 1; \
	fi
	@{ echo "$*: $(call cfg_hold_expect,$*) as expected"; \
	   grep -E "summary: +(successful|failed|counterexample|reached|cover trace)|returned PASS|summary: Elapsed clock" \
	     $(CFG_HOLD_BUILD)/$*.log | sed -E 's/^SBY +[0-9:]+ \[[^]]*\] summary: */  /'; } > $@

# ============================================================================
# Traces replayed in the simulator
# ============================================================================

# Each search's trace is replayed on the RTL from the trace's start state,
# and every flop of the formal model is compared at every step. From unknown
# flops, short_clean must still follow its trace after the twelve reset
# edges, while pulses_offset and pulses_quiet_core, which rest on the
# states that a two-edge power-up leaves, must leave theirs. The self-test
# replays differs_4's mutant on the original frame, which must leave it.
REPLAY_BUILD   = $(FORMAL_BUILD)/replay
REPLAY_LANE    = rdp_sync rdp_clock_gate rdp_clock_mux rdp_symbol_shift rdp_decode_11b7s rdp_group_select \
                 rdp_crc_check rdp_sram_2clk_64x64 rdp_lane_frame rdp_lane_reset rdp_lane_config rdp_fifo_write \
                 rdp_fifo_read rdp_read_stage rdp_lane
REPLAY_MODELS  = scripts/sim/clock_gates.v rtl/sim/fakeregfile_64x64.v
REPLAY_RTL     = $(REPLAY_MODELS) $(foreach name,$(REPLAY_LANE),rtl/$(name).sv)
REPLAY_MUTANT  = $(REPLAY_MODELS) $(foreach name,$(REPLAY_LANE),$(if $(filter rdp_lane_frame,$(name)),\
                   $(REPLAY_BUILD)/mutant_4/rdp_lane_frame.sv,rtl/$(name).sv))

# Run: trace, model, RTL, expected outcome, then options of replay_trace.py
REPLAY_run_pattern        = run_pattern/engine_0/trace.vcd models/run_pattern.il RTL match --prefix=
REPLAY_differs_4_gold     = differs_4/engine_0/trace.vcd models/differs_4.il RTL match --prefix=u_gold.
REPLAY_differs_4_mutant   = differs_4/engine_0/trace.vcd models/differs_4.il MUTANT match --prefix=u_mutant. \
                            --inverted u_frame.run_last_q
REPLAY_pulses_offset      = cfg_hold/pulses_offset/engine_0/trace.vcd cfg_hold/models/pulses_offset.il RTL match
REPLAY_short_offset       = cfg_hold/short_offset/engine_0/trace.vcd cfg_hold/models/short_offset.il RTL match
REPLAY_pulses_quiet_core  = cfg_hold/pulses_quiet_core/engine_0/trace.vcd cfg_hold/models/pulses_quiet_core.il \
                            RTL match
REPLAY_short_clean        = cfg_hold/short_clean/engine_0/trace.vcd cfg_hold/models/short_clean.il RTL match
REPLAY_spaced_cover       = cfg_hold/spaced_cover/engine_0/trace0.vcd cfg_hold/models/spaced_cover.il RTL match
REPLAY_clean_unknown      = cfg_hold/short_clean/engine_0/trace.vcd cfg_hold/models/short_clean.il RTL match \
                            --unknown-from 48
REPLAY_offset_unknown     = cfg_hold/pulses_offset/engine_0/trace.vcd cfg_hold/models/pulses_offset.il RTL differ \
                            --unknown-from 24
REPLAY_quiet_core_unknown = cfg_hold/pulses_quiet_core/engine_0/trace.vcd cfg_hold/models/pulses_quiet_core.il \
                            RTL differ --unknown-from 12
REPLAY_selftest           = differs_4/engine_0/trace.vcd models/differs_4.il RTL differ --prefix=u_mutant. \
                            --inverted u_frame.run_last_q

REPLAY_RUNS = run_pattern differs_4_gold differs_4_mutant pulses_offset short_offset pulses_quiet_core short_clean \
              spaced_cover clean_unknown offset_unknown quiet_core_unknown selftest

.PHONY: formal-replay formal-traces

# The searches whose traces are replayed
formal-traces: $(FORMAL_BUILD)/run_pattern.result $(FORMAL_BUILD)/differs_4.result \
               $(foreach task,pulses_offset short_offset pulses_quiet_core short_clean spaced_cover,\
                 $(CFG_HOLD_BUILD)/$(task).result)

formal-replay: formal-traces
	@mkdir -p $(REPLAY_BUILD)/mutant_4
	@sed 's/assign gate_enable = run | run_last_q | hold;/assign gate_enable = run | !run_last_q | hold;/' \
	  rtl/rdp_lane_frame.sv > $(REPLAY_BUILD)/mutant_4/rdp_lane_frame.sv
	@! cmp -s rtl/rdp_lane_frame.sv $(REPLAY_BUILD)/mutant_4/rdp_lane_frame.sv \
	  || { echo "formal-replay: mutant 4 not made, gate_enable has changed in rdp_lane_frame.sv"; exit 1; }
	@failed=0; for run in $(REPLAY_RUNS); do \
	  $(MAKE) --no-print-directory -s replay-$$run > $(REPLAY_BUILD)/$$run.log 2>&1 || failed=1; \
	  printf '%-20s %s\n' $$run "$$(grep -h '^replay: \(PASS\|FAIL\)' $(REPLAY_BUILD)/$$run.log | tail -1)"; \
	  grep -h '^replay: [0-9]* steps' $(REPLAY_BUILD)/$$run.log | sed 's/^/                     /'; \
	done; \
	if [ $$failed = 0 ]; then echo "formal-replay: every replay gave its expected outcome"; \
	else echo "formal-replay: FAIL"; exit 1; fi

replay-%:
	$(PYTHON) scripts/formal/replay_trace.py --vcd $(FORMAL_BUILD)/$(word 1,$(REPLAY_$*)) \
	  --model $(FORMAL_BUILD)/$(word 2,$(REPLAY_$*)) --expect $(word 4,$(REPLAY_$*)) \
	  $(foreach source,$(REPLAY_$(word 3,$(REPLAY_$*))),--source $(source)) \
	  --sim "$(CHECK_SIM)" --work $(REPLAY_BUILD)/$* $(wordlist 5,99,$(REPLAY_$*))

# ============================================================================
# Partition bench of mutant 4
# ============================================================================

# tests/rdp_lane_reload_tb.sv replays the rows of short_clean's trace at
# the partition's ports with a burst in every lane cycle, then releases the
# read side and checks the tag of every word read. It must pass on the RTL
# and fail on mutant 4, whose pipeline keeps two words over the single lane
# edge with run low and writes them an edge late. The committed rows must
# equal those that the trace gives now. Within the input rules no search
# breaks the run pattern since the lane reset fix, so the rows take
# cfg_rst_n pulses of one cycle.
RELOAD_BENCH = tests/rdp_lane_reload_tb.sv
RELOAD_ROWS  = tests/cases/reload_rows.txt

.PHONY: formal-reload-bench

formal-reload-bench: $(CFG_HOLD_BUILD)/short_clean.result
	@mkdir -p $(REPLAY_BUILD)/reload/mutant_4
	@step=$$(sed -n 's/.*failed assertion.* step \([0-9]*\)$$/\1/p' $(CFG_HOLD_BUILD)/short_clean.log | head -1); \
	  $(PYTHON) scripts/formal/trace_rows.py $(CFG_HOLD_BUILD)/short_clean/engine_0/trace.vcd --task short_clean \
	    --until "$$step" -o $(REPLAY_BUILD)/reload/$(notdir $(RELOAD_ROWS)) || exit 1
	@cmp -s $(REPLAY_BUILD)/reload/$(notdir $(RELOAD_ROWS)) $(RELOAD_ROWS) \
	  || { echo "formal-reload-bench: $(RELOAD_ROWS) differs from the rows of the trace"; exit 1; }
	@sed 's/assign gate_enable = run | run_last_q | hold;/assign gate_enable = run | !run_last_q | hold;/' \
	  rtl/rdp_lane_frame.sv > $(REPLAY_BUILD)/reload/mutant_4/rdp_lane_frame.sv
	@! cmp -s rtl/rdp_lane_frame.sv $(REPLAY_BUILD)/reload/mutant_4/rdp_lane_frame.sv \
	  || { echo "formal-reload-bench: mutant 4 not made, gate_enable has changed in rdp_lane_frame.sv"; exit 1; }
	@printf '%s\n' $(abspath $(REPLAY_RTL) $(RELOAD_BENCH)) > $(REPLAY_BUILD)/reload/rtl.f
	@printf '%s\n' $(abspath $(subst $(REPLAY_BUILD)/mutant_4,$(REPLAY_BUILD)/reload/mutant_4,$(REPLAY_MUTANT)) \
	  $(RELOAD_BENCH)) > $(REPLAY_BUILD)/reload/mutant_4.f
	@$(CHECK_SIM) -f $(REPLAY_BUILD)/reload/rtl.f --top rdp_lane_reload_tb +period_ns=1 \
	  > $(REPLAY_BUILD)/reload/rtl.log 2>&1; \
	  grep -h "valid words\|BENCH" $(REPLAY_BUILD)/reload/rtl.log | sed 's/^/rtl:      /'; \
	  test "$$(grep -h '^BENCH' $(REPLAY_BUILD)/reload/rtl.log | tail -1)" = "BENCH PASS" \
	  || { echo "formal-reload-bench: FAIL, the bench fails on the RTL"; exit 1; }
	@if $(CHECK_SIM) -f $(REPLAY_BUILD)/reload/mutant_4.f --top rdp_lane_reload_tb +period_ns=1 \
	  > $(REPLAY_BUILD)/reload/mutant_4.log 2>&1; then result=0; else result=1; fi; \
	  grep -h "valid words\|BENCH" $(REPLAY_BUILD)/reload/mutant_4.log | sed 's/^/mutant 4: /'; \
	  test $$result = 1 && grep -q "^BENCH FAIL .*different tag spacings" $(REPLAY_BUILD)/reload/mutant_4.log \
	  || { echo "formal-reload-bench: FAIL, the bench does not catch mutant 4"; exit 1; }
	@echo "formal-reload-bench: the bench passes on the RTL and catches mutant 4"

# ============================================================================
# Retimed pin stages against release 1.2
# ============================================================================

# One pin's shift and decode stages of release 1.2 (commit 76154f9) against
# the retimed ones, from reset, with every input free. The proof must end
# in k-induction. The self-test registers the group setting with the shifted
# word, one stage early, and must fail. The sby file is copied beside the
# models and run there, since it names them by a relative path.
RETIME_BUILD  = $(FORMAL_BUILD)/retime
RETIME_BEFORE = 76154f9
RETIME_UNITS  = rdp_symbol_shift rdp_decode_11b7s rdp_group_select
RETIME_INPUTS = scripts/formal/retime_model.tcl scripts/formal/retime_pin.sv scripts/formal/retime_check.sv \
                $(foreach unit,$(RETIME_UNITS),rtl/$(unit).sv)

retime_early    = $(if $(filter retime_selftest,$(1)),1,0)
retime_expect   = $(if $(filter retime_selftest,$(1)),FAIL,PASS)

.PHONY: formal-retime formal-retime-selftest
.PRECIOUS: $(RETIME_BUILD)/models/%.il $(RETIME_BUILD)/before/%.sv

formal-retime: $(RETIME_BUILD)/retime.result
	@cat $^
	@echo "formal-retime: the retimed stages equal release 1.2's at the pin's ports"

formal-retime-selftest: $(RETIME_BUILD)/retime_selftest.result
	@cat $^
	@echo "formal-retime-selftest: the stages with the group setting one stage early differ"

$(RETIME_BUILD)/before/%.sv:
	@mkdir -p $(dir $@)
	git show $(RETIME_BEFORE):rtl/$*.sv > $@.part && mv $@.part $@

$(RETIME_BUILD)/models/%.il: $(RETIME_INPUTS) $(foreach unit,$(RETIME_UNITS),$(RETIME_BUILD)/before/$(unit).sv)
	@mkdir -p $(dir $@)
	@rm -f $@
	yosys -q -l $(RETIME_BUILD)/models/$*.log -p "tcl scripts/formal/retime_model.tcl \
	  $(RETIME_BUILD)/before rtl $(call retime_early,$*) $@.part" > /dev/null 2>&1 \
	  || { tail -n 20 $(RETIME_BUILD)/models/$*.log; exit 1; }
	@mv $@.part $@

$(RETIME_BUILD)/%.result: $(RETIME_BUILD)/models/%.il scripts/formal/retime.sby FORCE
	@rm -f $@
	@cp scripts/formal/retime.sby $(RETIME_BUILD)/retime.sby
	@echo "formal: $* (expects $(call retime_expect,$*))"
	@cd $(RETIME_BUILD) && timeout 900 sby -f -d $* retime.sby $* > $*.log 2>&1 \
	  || { tail -n 15 $(RETIME_BUILD)/$*.log; echo "formal: $* did not give $(call retime_expect,$*)"; exit 1; }
	@test -f $(RETIME_BUILD)/$*/$(call retime_expect,$*) \
	  || { echo "formal: $* has no $(call retime_expect,$*) status"; exit 1; }
	@if [ "$(call retime_expect,$*)" = PASS ]; then \
	  grep -q "successful proof by k-induction" $(RETIME_BUILD)/$*.log || { echo "formal: $* has no induction"; exit 1; }; \
	else \
	  test -f $(RETIME_BUILD)/$*/engine_0/trace.vcd || { echo "formal: $* has no trace"; exit 1; }; \
	  $(PYTHON) scripts/formal/trace_table.py $(RETIME_BUILD)/$*/engine_0/trace.vcd clk run shift group_back \
	    u_before.data_q u_after.data_q > $(RETIME_BUILD)/$*/trace.txt || exit 1; \
	fi
	@{ echo "$*: $(call retime_expect,$*) as expected"; \
	   grep -E "summary: +(successful|failed|counterexample)|summary: Elapsed clock" $(RETIME_BUILD)/$*.log \
	     | sed -E 's/^SBY +[0-9:]+ \[[^]]*\] summary: */  /'; } > $@

# ============================================================================
# Lane reset block against release 1.2
# ============================================================================

# rdp_lane_reset against release 1.2's, both from a power-up reset of six
# edges, with both resets free afterwards except for core resets while the
# acknowledge is raised. Every output and the acknowledge must be proved
# equal by PDR, so the settle wait changes nothing else. The self-test allows
# those core resets and must fail.
COMPARE_BUILD = $(FORMAL_BUILD)/reset_compare
COMPARE_OLD   = $(COMPARE_BUILD)/rdp_lane_reset_1_2.sv

compare_expect = $(if $(filter compare_selftest,$(1)),FAIL,PASS)

.PHONY: formal-reset-compare

formal-reset-compare: $(COMPARE_BUILD)/compare.result $(COMPARE_BUILD)/compare_selftest.result
	@cat $^
	@echo "formal-reset-compare: the lane reset block equals release 1.2's unless a core reset meets a raised acknowledge"

$(COMPARE_OLD):
	@mkdir -p $(dir $@)
	git show $(CFG_HOLD_RELEASE):rtl/rdp_lane_reset.sv \
	  | sed 's/^module rdp_lane_reset (/module rdp_lane_reset_1_2 (/' > $@.part
	@grep -q "^module rdp_lane_reset_1_2 (" $@.part || { echo "formal: release 1.2's module not renamed"; exit 1; }
	@mv $@.part $@

$(COMPARE_BUILD)/%.result: $(COMPARE_OLD) scripts/formal/reset_compare.sv scripts/formal/reset_compare.sby \
                           rtl/rdp_lane_reset.sv rtl/rdp_sync.sv FORCE
	@rm -f $@
	@echo "formal: $* (expects $(call compare_expect,$*))"
	@timeout 900 sby -f -d $(COMPARE_BUILD)/$* scripts/formal/reset_compare.sby $* > $(COMPARE_BUILD)/$*.log 2>&1 \
	  || { tail -n 15 $(COMPARE_BUILD)/$*.log; echo "formal: $* did not give $(call compare_expect,$*)"; exit 1; }
	@test -f $(COMPARE_BUILD)/$*/$(call compare_expect,$*) \
	  || { echo "formal: $* has no $(call compare_expect,$*) status"; exit 1; }
	@if [ "$(call compare_expect,$*)" = PASS ]; then \
	  grep -q "engine_0 (abc pdr) returned PASS" $(COMPARE_BUILD)/$*.log || { echo "formal: $* has no proof"; exit 1; }; \
	else \
	  test -f $(COMPARE_BUILD)/$*/engine_0/trace.vcd || { echo "formal: $* has no trace"; exit 1; }; \
	fi
	@{ echo "$*: $(call compare_expect,$*) as expected"; \
	   grep -E "summary: +(failed|counterexample)|returned PASS|summary: Elapsed clock" $(COMPARE_BUILD)/$*.log \
	     | sed -E 's/^SBY +[0-9:]+ \[[^]]*\] summary: */  /'; } > $@
