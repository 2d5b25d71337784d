# ----------------------------------------------------------------------------
# checks.mk : the project's own checks beside sign-off
# ----------------------------------------------------------------------------

include tools/checks.mk

CHECK_BUILD = build/checks
ASAP7_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF   = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: check-flat-timing check-worst-paths check-clocks check-slvt check-scan-shift check-scan-exceptions check-xprop \
        check-selftests check-selftest-flat-timing check-selftest-worst-paths check-selftest-clocks check-selftest-slvt \
        check-selftest-scan-shift check-selftest-scan-exceptions check-selftest-xprop check-cfg-reset check-selftest-cfg-reset

# ============================================================================
# Libraries
# ============================================================================

# The five cell families of each threshold at one corner (SS, FF), then the
# memories
CHECK_FAMILIES = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz \
                 SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
check_cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,$(CHECK_FAMILIES),\
                    $(ASAP7_LIB)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(family))))
check_libs      = $(call check_cell_libs,$(1)) $(ASAP7_LIB)/fakeregfile_64x64.lib $(ASAP7_LIB)/fakeram_256x128.lib

CHECK_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7_LEF)/fakeregfile_64x64.lef $(ASAP7_LEF)/fakeram_256x128.lef

# Behavioural models of every cell, from Liberty, for four-state runs. The
# clock gate has no function there and takes the model in scripts/sim. The
# RTL runs take them too, for the kit cells that the RTL instantiates.
CHECK_CELLS  = $(CHECK_BUILD)/cells/asap7_cells.v
CHECK_MODELS = $(CHECK_CELLS) scripts/sim/clock_gates.v rtl/sim/fakeregfile_64x64.v rtl/sim/fakeram_256x128.v

$(CHECK_CELLS):
	@mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(call check_cell_libs,SS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@" > $(CHECK_BUILD)/cells/yosys.log 2>&1 || { tail $(CHECK_BUILD)/cells/yosys.log; exit 1; }

# ============================================================================
# Inputs of each level
# ============================================================================

# CHECK_STAGE=final takes the netlist of each level's routed flow and the
# hand-off's extraction of its routed DEF, which is sign-off's, and reads the
# partition as the merged views of both modes that the top's sign-off reads.
# The flow's own SPEF put the top's clock means 20 to 26 ps early (run R100).
# Any other stage name (placed) writes them from each level's layout, its
# placed DEF unless LANE_CHECK_LAYOUT or TOP_CHECK_LAYOUT names another, with
# estimated wires, until the routed files exist. Results are kept under the
# stage name. A missing input fails the check.
CHECK_STAGE ?= final

ifneq ($(CHECK_STAGE),final)
LANE_CHECK_LAYOUT  ?= $(LANE_BUILD)/place/rdp_lane.def
TOP_CHECK_LAYOUT   ?= $(TOP_BUILD)/place/vostok_rdp.def
LANE_CHECK_NETLIST ?= $(CHECK_BUILD)/levels/rdp_lane.v
LANE_CHECK_SPEF    ?= $(CHECK_BUILD)/levels/rdp_lane.spef
TOP_CHECK_NETLIST  ?= $(CHECK_BUILD)/levels/vostok_rdp.v
TOP_CHECK_SPEF     ?= $(CHECK_BUILD)/levels/vostok_rdp.spef
CHECK_LEVEL_VIEW   ?= $(LANE_VIEWS)/rdp_lane
CHECK_LEVEL_FILES   = $(LANE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
else
LANE_CHECK_NETLIST ?= $(LANE_RESULTS)/6_final.v
LANE_CHECK_SPEF    ?= $(HANDOFF_WORK)/rdp_lane.spef
TOP_CHECK_NETLIST  ?= $(TOP_RESULTS)/6_final.v
TOP_CHECK_SPEF     ?= $(HANDOFF_WORK)/vostok_rdp.spef
CHECK_LEVEL_VIEW   ?= $(LANE_VIEWS)/rdp_lane_func_shift
CHECK_LEVEL_FILES   =
endif

# A routed DEF or database given as a level's layout can be extracted
# instead of estimated, with LANE_CHECK_PARASITICS=extracted
LANE_CHECK_PARASITICS ?= placement
TOP_CHECK_PARASITICS  ?= placement

# $(call check_level,LAYOUT,NETLIST,SPEF,LEFS,LIBS,PARASITICS)
define check_level
	@mkdir -p $(dir $(2))
	env CHECK_LEFS="$(4)" CHECK_LIBS="$(5)" CHECK_LAYOUT=$(1) CHECK_PARASITICS=$(6) \
	  CHECK_RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  CHECK_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules CHECK_NETLIST=$(2) CHECK_SPEF=$(3) \
	  $(CHECK_LAYOUT) scripts/checks/level_parasitics.tcl > $(basename $(2)).log 2>&1 \
	  || { tail $(basename $(2)).log; exit 1; }
endef

# The layout and parasitics each level was written from, rewritten only when
# they change, so another layout of the same age is never taken for the last
.PHONY: check-settings
check-settings:

check_level_name = $(if $(filter rdp_lane,$*),LANE,TOP)

$(CHECK_BUILD)/levels/%.setting: check-settings
	@mkdir -p $(dir $@)
	@echo "$($(check_level_name)_CHECK_LAYOUT) $($(check_level_name)_CHECK_PARASITICS)" | cmp -s - $@ || \
	  echo "$($(check_level_name)_CHECK_LAYOUT) $($(check_level_name)_CHECK_PARASITICS)" > $@

$(CHECK_BUILD)/levels/rdp_lane.v $(CHECK_BUILD)/levels/rdp_lane.spef &: $(LANE_CHECK_LAYOUT) \
    $(CHECK_BUILD)/levels/rdp_lane.setting scripts/checks/level_parasitics.tcl
	$(call check_level,$(LANE_CHECK_LAYOUT),$(CHECK_BUILD)/levels/rdp_lane.v,$(CHECK_BUILD)/levels/rdp_lane.spef,\
	  $(CHECK_LEFS),$(call check_libs,SS),$(LANE_CHECK_PARASITICS))

# The top's layout holds each partition as its abstract and timing view
CHECK_TOP_LEFS = $(CHECK_LEFS) $(LANE_VIEWS)/rdp_lane.lef
CHECK_TOP_LIBS = $(call check_libs,SS) $(LANE_VIEWS)/rdp_lane_slow.lib

$(CHECK_BUILD)/levels/vostok_rdp.v $(CHECK_BUILD)/levels/vostok_rdp.spef &: $(TOP_CHECK_LAYOUT) \
    $(CHECK_BUILD)/levels/vostok_rdp.setting scripts/checks/level_parasitics.tcl
	$(call check_level,$(TOP_CHECK_LAYOUT),$(CHECK_BUILD)/levels/vostok_rdp.v,$(CHECK_BUILD)/levels/vostok_rdp.spef,\
	  $(CHECK_TOP_LEFS),$(CHECK_TOP_LIBS),$(TOP_CHECK_PARASITICS))

# ============================================================================
# Flat timing, clocks and Gray buses
# ============================================================================

# The partition's SPEF is read under each of its eight instances. CHECK_CLOCKS
# can be set to ideal for layouts without clock trees.
CHECK_CLOCKS ?= propagated
CHECK_LANES   = 0 1 2 3 4 5 6 7

CHECK_FLAT_DESIGN = --sta "$(CHECK_STA)" --top vostok_rdp \
                    --netlist $(LANE_CHECK_NETLIST) --netlist $(TOP_CHECK_NETLIST) --spef $(TOP_CHECK_SPEF) \
                    $(foreach lane,$(CHECK_LANES),--block-spef u_lane$(lane)=$(LANE_CHECK_SPEF)) $(CHECK_LEVEL_LIBS)

# $(call check_flat,OUT,MODES,CORNERS,OPTIONS)
check_flat = $(PYTHON) scripts/checks/flat_timing.py $(CHECK_FLAT_DESIGN) \
               $(2) $(3) --clocks $(CHECK_CLOCKS) --jobs $(CHECK_THREADS) --out $(1) $(4)

CHECK_FUNC  = --mode func constraints/vostok_rdp.func.sdc scripts/checks/crossings.sdc
CHECK_SHIFT = --mode shift constraints/vostok_rdp.shift.sdc
CHECK_SS    = --corner ss $(call check_libs,SS)
CHECK_FF    = --corner ff $(call check_libs,FF)

# The top's SDC is first read on the top alone, with the partitions as their
# timing views, so that its port budgets take the references sign-off takes
CHECK_LEVEL_LIBS = --level-lib ss $(CHECK_LEVEL_VIEW)_slow.lib --level-lib ff $(CHECK_LEVEL_VIEW)_fast.lib

# Grades
CHECK_GRADES ?= $(GRADE_PERIODS)

# The checks whose figures follow the period run once a grade, by a target
# of their name and period (check-flat-timing-909), each into a folder
# STAGE_PERIOD. The check fails if any grade fails, and its last line lists
# each grade's result for the sign-off summary.
# $(call each_grade,CHECK)
define each_grade
	@failed=0; results=; for period in $(CHECK_GRADES); do \
	  if $(MAKE) --no-print-directory $(1)-$$period; then results="$$results, $$period ps PASS"; \
	  else results="$$results, $$period ps FAIL"; failed=1; fi; \
	done; echo "grades: $${results#, }"; exit $$failed
endef

check-flat-timing: $(CHECK_LEVEL_FILES)
	$(call each_grade,check-flat-timing)

check-flat-timing-%: $(CHECK_LEVEL_FILES)
	CORE_PERIOD_PS=$* $(call check_flat,$(CHECK_BUILD)/flat_timing/$(CHECK_STAGE)_$*,$(CHECK_FUNC) $(CHECK_SHIFT),\
	  $(CHECK_SS) $(CHECK_FF),--label "flat-timing $* ps")

# Limits in ps: insertion and skew of each clock, data path and spread of
# each Gray bit
CLOCK_LIMITS = --clock core_clk:590:100 $(foreach lane,$(CHECK_LANES),--clock lane_clk$(lane):350:80)
GRAY_LIMITS  = --gray-buses 16 --gray-width 7 --gray-delay 800 --gray-spread 120

check-clocks: $(CHECK_LEVEL_FILES)
	$(call each_grade,check-clocks)

check-clocks-%: $(CHECK_LEVEL_FILES)
	CORE_PERIOD_PS=$* $(call check_flat,$(CHECK_BUILD)/clocks/$(CHECK_STAGE)_$*/flat,$(CHECK_FUNC),$(CHECK_SS),\
	  --detail func:ss --tables-only --label "flat-timing $* ps")
	$(PYTHON) scripts/checks/clock_report.py --session $(CHECK_BUILD)/clocks/$(CHECK_STAGE)_$*/flat/func_ss \
	  $(CLOCK_LIMITS) $(GRAY_LIMITS) --label "check-clocks $* ps" --out $(CHECK_BUILD)/clocks/$(CHECK_STAGE)_$*

# ============================================================================
# Worst paths
# ============================================================================

# The ten worst setup and hold paths of the partition alone, with its own
# constraints, and of the flat top, in both modes at SS and FF. It is a
# report and fails only when a session does not load or a list is empty.
CHECK_BLOCK = --block rdp_lane $(LANE_CHECK_NETLIST) $(LANE_CHECK_SPEF) \
              --block-mode func constraints/rdp_lane.func.sdc --block-mode shift constraints/rdp_lane.shift.sdc

check-worst-paths: $(CHECK_LEVEL_FILES)
	$(call each_grade,check-worst-paths)

check-worst-paths-%: $(CHECK_LEVEL_FILES)
	CORE_PERIOD_PS=$* $(PYTHON) scripts/checks/worst_paths.py $(CHECK_FLAT_DESIGN) $(CHECK_BLOCK) $(CHECK_FUNC) \
	  $(CHECK_SHIFT) $(CHECK_SS) $(CHECK_FF) --clocks $(CHECK_CLOCKS) --jobs $(CHECK_THREADS) \
	  --label "worst-paths $* ps" --out $(CHECK_BUILD)/worst_paths/$(CHECK_STAGE)_$*

# ============================================================================
# SLVT share
# ============================================================================

check-slvt: $(CHECK_LEVEL_FILES)
	@mkdir -p $(CHECK_BUILD)/slvt
	$(PYTHON) scripts/checks/slvt_share.py --limit 28 --out $(CHECK_BUILD)/slvt/$(CHECK_STAGE).csv \
	  --netlist rdp_lane=$(LANE_CHECK_NETLIST) --netlist vostok_rdp=$(TOP_CHECK_NETLIST)

# ============================================================================
# Scan shift
# ============================================================================

# Every chain of the flat stitched netlist, the partitions' 64 included
check-scan-shift: $(CHECK_LEVEL_FILES) $(CHECK_CELLS)
	$(PYTHON) scripts/checks/scan_shift.py --top vostok_rdp --sim "$(CHECK_SIM)" \
	  --netlist $(LANE_CHECK_NETLIST) --netlist $(TOP_CHECK_NETLIST) \
	  $(foreach lib,$(call check_libs,SS),--liberty $(lib)) $(foreach model,$(CHECK_MODELS),--model $(model)) \
	  --work $(CHECK_BUILD)/scan_shift/$(CHECK_STAGE)

# ============================================================================
# Scan ports in functional mode
# ============================================================================

# With scan_en and test_mode at 0, no scan_in bit may reach the next state or
# clock of a register, a pin of a clock gate or memory, or an output, and
# every scan_out bit must be a scan flop's output through buffers and
# inverters. This is the proof that the multicycle paths on the scan ports
# rest on. The partition is proved alone, then flat in the top with its
# eight instances.
CHECK_SCAN_LIBS = $(foreach lib,$(call check_cell_libs,SS),--liberty $(lib)) \
                  --macro-liberty $(ASAP7_LIB)/fakeregfile_64x64.lib --macro-liberty $(ASAP7_LIB)/fakeram_256x128.lib

check-scan-exceptions: $(CHECK_LEVEL_FILES)
	$(PYTHON) scripts/checks/scan_exceptions.py --top rdp_lane --netlist $(LANE_CHECK_NETLIST) $(CHECK_SCAN_LIBS) \
	  --work $(CHECK_BUILD)/scan_exceptions/$(CHECK_STAGE)/rdp_lane
	$(PYTHON) scripts/checks/scan_exceptions.py --top vostok_rdp --netlist $(LANE_CHECK_NETLIST) \
	  --netlist $(TOP_CHECK_NETLIST) $(CHECK_SCAN_LIBS) --work $(CHECK_BUILD)/scan_exceptions/$(CHECK_STAGE)/vostok_rdp

# ============================================================================
# Unknown outputs after reset
# ============================================================================

# XPROP_RTL_DIR takes another copy of the RTL
XPROP_RTL_DIR ?= rtl
XPROP_BENCH    = scripts/sim/clock_gates.v rtl/sim/fakeregfile_64x64.v rtl/sim/fakeram_256x128.v \
                 scripts/sim/rdp_xprop_tb.sv
XPROP_NETLIST  = $(LANE_SYNTH)/rdp_lane.v $(TOP_SYNTH)/vostok_rdp.v

check-xprop: $(CHECK_CELLS)
	$(PYTHON) scripts/checks/xprop.py --sim "$(CHECK_SIM)" --top rdp_xprop_tb --work $(CHECK_BUILD)/xprop \
	  --run rtl $(CHECK_CELLS) $(sort $(wildcard $(XPROP_RTL_DIR)/*.sv)) $(XPROP_BENCH) \
	  --run netlist $(CHECK_CELLS) $(XPROP_NETLIST) $(XPROP_BENCH)

# ============================================================================
# Configuration reset of the partitions
# ============================================================================

# CSR resets of one to three csr_clk cycles while a lane load is in flight,
# each followed by a register write in the first cycle after csr_rst_n. The
# testbench probes each partition's ports and lane copy. CFG_RESET_RTL names
# the top's RTL: a folder, a list of files (.f) or the files themselves.
CFG_RESET_RTL   ?= rtl
CFG_RESET_BENCH  = scripts/checks/cfg_reset_tb.sv
CFG_RESET_RUN    = $(PYTHON) scripts/checks/cfg_reset.py --sim "$(CHECK_SIM)" --bench $(CFG_RESET_BENCH) \
                   $(foreach model,$(CHECK_CELLS) scripts/sim/clock_gates.v rtl/sim/fakeregfile_64x64.v rtl/sim/fakeram_256x128.v,\
                     --model $(model))

check-cfg-reset: $(CHECK_CELLS)
	$(CFG_RESET_RUN) --rtl $(CFG_RESET_RTL) --work $(CHECK_BUILD)/cfg_reset

# ============================================================================
# Self-tests on bad inputs
# ============================================================================

# Each check runs on its bad input from tests/cases and must fail, with the
# lines that name the fault.
# $(call expect_failure,NAME,FILE,PATTERN,PATTERN)
define expect_failure
	@mkdir -p $(CASE_CHECK)
	@if { $(SELFTEST_$(1)); } > $(CASE_CHECK)/$(1).log 2>&1; then \
	  cat $(CASE_CHECK)/$(1).log; echo "check-selftests: $(1) passed its bad input"; exit 1; \
	elif grep -Eq '$(3)' $(2) && grep -Eq '$(or $(4),$(3))' $(2); then \
	  grep -Eh '$(3)|$(or $(4),$(3))' $(2) | head -4; echo "check-selftests: $(1) failed its bad input as expected"; \
	else cat $(CASE_CHECK)/$(1).log; echo "check-selftests: $(1) failed for another reason"; exit 1; fi
endef

CHECK_CASES = tests/cases
CASE_CHECK  = $(CHECK_BUILD)/selftests
CASE_FLAT   = --top vostok_rdp --netlist $(CHECK_CASES)/flat_skew_lane.v --netlist $(CHECK_CASES)/flat_skew_top.v \
             --spef $(CHECK_CASES)/flat_skew_top.spef \
             $(foreach lane,$(CHECK_LANES),--block-spef u_lane$(lane)=$(CHECK_CASES)/flat_skew_lane.spef) \
             --mode func $(CHECK_CASES)/flat_skew.sdc $(CHECK_CASES)/flat_skew_budget.sdc scripts/checks/crossings.sdc \
             $(CHECK_SS) --level-lib ss $(CHECK_CASES)/flat_skew_lane_slow.lib

check-selftests: check-selftest-flat-timing check-selftest-worst-paths check-selftest-clocks check-selftest-slvt \
                 check-selftest-scan-shift check-selftest-scan-exceptions check-selftest-xprop check-selftest-cfg-reset

# 3 pF in the partition's SPEF on one core_clk path
SELFTEST_flat-timing = $(PYTHON) scripts/checks/flat_timing.py --sta "$(CHECK_STA)" $(CASE_FLAT) \
                         --out $(CASE_CHECK)/flat_timing

check-selftest-flat-timing:
	$(call expect_failure,flat-timing,$(CASE_CHECK)/flat_timing/func_ss/setup.rpt,slow_dst/D .*VIOLATED)

# The partition alone without a clock, so neither of its lists has a path
SELFTEST_worst-paths = $(PYTHON) scripts/checks/worst_paths.py $(CASE_FLAT) --sta "$(CHECK_STA)" \
                         --block rdp_lane $(CHECK_CASES)/flat_skew_lane.v $(CHECK_CASES)/flat_skew_lane.spef \
                         --block-mode unclocked $(CHECK_CASES)/worst_paths_unclocked.sdc \
                         --out $(CASE_CHECK)/worst_paths

check-selftest-worst-paths:
	$(call expect_failure,worst-paths,$(CASE_CHECK)/worst-paths.log,rdp_lane unclocked ss: no setup path,\
	  rdp_lane unclocked ss: no hold path)

# Lane clock skew and one slow Gray bit in every partition
SELFTEST_clocks = $(PYTHON) scripts/checks/flat_timing.py --sta "$(CHECK_STA)" $(CASE_FLAT) \
                    --detail func:ss --tables-only --out $(CASE_CHECK)/clocks/flat && \
                  $(PYTHON) scripts/checks/clock_report.py --session $(CASE_CHECK)/clocks/flat/func_ss \
                    $(CLOCK_LIMITS) $(GRAY_LIMITS) --out $(CASE_CHECK)/clocks

check-selftest-clocks:
	$(call expect_failure,clocks,$(CASE_CHECK)/clocks/clock_report.txt,^lane_clk0 .*FAIL,^u_lane0 +write .*FAIL)

# Four SLVT cells in ten
SELFTEST_slvt = $(PYTHON) scripts/checks/slvt_share.py --limit 28 --netlist slvt_heavy=$(CHECK_CASES)/slvt_heavy.v

check-selftest-slvt:
	$(call expect_failure,slvt,$(CASE_CHECK)/slvt.log,^slvt_heavy .*40.0 .*FAIL)

# One flop of chain 1 off scan_en
SELFTEST_scan-shift = $(PYTHON) scripts/checks/scan_shift.py --top scan_case --sim "$(CHECK_SIM)" \
                        --netlist $(CHECK_CASES)/scan_dead_enable.v $(foreach lib,$(call check_libs,SS),--liberty $(lib)) \
                        $(foreach model,$(CHECK_MODELS),--model $(model)) --work $(CASE_CHECK)/scan_shift

check-selftest-scan-shift: $(CHECK_CELLS)
	$(call expect_failure,scan-shift,$(CASE_CHECK)/scan-shift.log,^ +1 +6 .*FAIL.*pattern did not arrive)

# scan_in[1] into the D of a flop, and scan_out[0] through an OR gate
SELFTEST_scan-exceptions = $(PYTHON) scripts/checks/scan_exceptions.py --top scan_case \
                             --netlist $(CHECK_CASES)/scan_leak_data.v --work $(CASE_CHECK)/scan_exceptions \
                             $(foreach lib,$(call check_cell_libs,SS),--liberty $(lib))

check-selftest-scan-exceptions:
	$(call expect_failure,scan-exceptions,$(CASE_CHECK)/scan-exceptions.log,^scan_in\[1\] reaches .*next state,^scan_out\[0\] .*FAIL)

# The register file with b_valid_q left out of its reset
SELFTEST_xprop = $(PYTHON) scripts/checks/xprop.py --sim "$(CHECK_SIM)" --top rdp_xprop_tb \
                   --work $(CASE_CHECK)/xprop --run unreset_bvalid $(CHECK_CELLS) $(filter-out rtl/rdp_csr.sv,$(TOP_RTL)) \
                   $(CHECK_CASES)/xprop_unreset_bvalid.sv $(XPROP_BENCH)

check-selftest-xprop:
	$(call expect_failure,xprop,$(CASE_CHECK)/xprop.log,axi_bvalid unknown)

# The top without the hold, whose cfg_rst_n is only as long as csr_rst_n
SELFTEST_cfg-reset = $(CFG_RESET_RUN) --work $(CASE_CHECK)/cfg_reset \
                       --rtl $(filter-out rtl/rdp_cmd_pulse.sv,$(TOP_RTL)) $(CHECK_CASES)/cfg_reset_no_hold.sv

check-selftest-cfg-reset:
	$(call expect_failure,cfg-reset,$(CASE_CHECK)/cfg-reset.log,u_lane0: cfg_rst_n low for 2 core cycles,\
	  u_lane7: cfg_rst_n low for 6 core cycles)
