# ----------------------------------------------------------------------------
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------------
# Only variables and canned recipes stand here, so the flow's configuration
# files can include it without gaining rules.

GATESYN ?= $(shell command -v gatesyn)
LAYPNR  ?= $(shell command -v laypnr)
POPPY   ?= $(shell command -v poppy)
EQCHECK ?= $(shell command -v eqcheck)

# The flow's own make runs its OpenROAD scripts in the layout tool
export OPENROAD_EXE = $(LAYPNR)

TOOL_THREADS ?= 4

# ============================================================================
# Synthesis
# ============================================================================

# $(call tool_synthesize,LEVEL,SDC,RTL_FILES,OUT_DIR,EXTRA_ENV)
define tool_synthesize
	@mkdir -p $(4)
	cd $(4) && env DESIGN_NAME=$(1) SDC_FILE=$(abspath $(2)) RTL_FILES="$(abspath $(3))" \
	  RTL_DIR=$(abspath rtl) SYNTH_DIR=$(abspath $(4)) NUM_CORES=$(TOOL_THREADS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(5) \
	  $(GATESYN) $(abspath tools/synth.tcl) > $(abspath $(4))/synth.log 2>&1 \
	  || { tail -20 $(abspath $(4))/synth.log; exit 1; }
	@grep -h "FLOW-040" $(4)/synth.log
endef

# ============================================================================
# Place and route
# ============================================================================

# The flow's own make, driven by the layout tool. The netlist and the
# constraints of synthesis are given, so the stock synthesis rules are
# silenced with -o.
# $(call tool_layout,CONFIG,WORK_DIR,RESULTS_DIR,TARGETS,ENV)
define tool_layout
	env $(5) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) \
	  -o $(abspath $(3))/1_2_yosys.v -o $(abspath $(3))/1_2_yosys.sdc $(4)
endef

# ============================================================================
# Equivalence
# ============================================================================

# The reference is the RTL in the words of the equivalence checker, written
# by synthesis without optimisation.
# $(call tool_reference,TOP,OUT,RTL_FILES,REMOVED_PORTS,LIBS)
define tool_reference
	$(GATESYN) ref --top $(1) -o $(2) --findings $(2).found \
	  $(foreach lib,$(5),--lib $(lib)) \
	  $(foreach port,$(4),--remove-port $(port)) -I rtl $(3)
endef

# The same for a level with hardened partitions, which stay black boxes
# $(call tool_reference_boxes,TOP,OUT,RTL_FILES,REMOVED_PORTS,LIBS,BLACK_BOXES)
define tool_reference_boxes
	$(GATESYN) ref --top $(1) -o $(2) --findings $(2).found \
	  $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
	  $(foreach port,$(4),--remove-port $(port)) -I rtl $(3)
endef

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the reference, the netlist and the synthesis
# stages in in/. Several clocks need the control rule off, which leaves
# glitches and crossings unchecked, and scan_en is held at 0.
# $(call tool_equivalence,RUN_DIR,TOP,LIBS,CLOCKS)
define tool_equivalence
	@cd $$(realpath $(1)) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# The log line of a proven difference, which a self-test of a proof expects
TOOL_EQUIVALENCE_DIFFERS = Verdict: NOT-EQUIVALENT

comma := ,
space := $(subst ,, )
