# ----------------------------------------------------------------------------
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------------
# Only variables and canned recipes stand here, so the flow's configuration
# files can include it without gaining rules.

GATESYN ?= $(shell command -v gatesyn)
LAYPNR  ?= $(shell command -v laypnr)
POPPY   ?= $(shell command -v poppy)
EQCHECK ?= $(shell command -v eqcheck)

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

# $(call tool_equivalence,JOB_DIR,JOB_FILE)
define tool_equivalence
	cd $(1) && $(EQCHECK) --config $(2)
endef
