# ----------------------------------------------------------------------------
# correlation.mk : layout timing against sign-off's, end by end
# ----------------------------------------------------------------------------

# LEVEL is rdp_lane or vostok_rdp. CORRELATION_DB is a saved stage of it,
# CORRELATION_SIGNOFF a sign-off run of the same layout, whose effective
# constraints and slacks are read. CORRELATION_PARASITICS is placement,
# global_routing or spef; a SPEF's name may hold % for the corner (SS, FF).
# CORRELATION_SETTINGS are sourced after the platform's wire values.
LEVEL                  ?= vostok_rdp
CORRELATION_RESULTS    ?= build/flow/$(LEVEL)/results/asap7/$(LEVEL)/base
CORRELATION_DB         ?= $(CORRELATION_RESULTS)/5_1_grt.odb
CORRELATION_SIGNOFF    ?= build/signoff_$(if $(filter rdp_lane,$(LEVEL)),lane,top)
CORRELATION_VIEWS      ?= $(LANE_VIEWS)
CORRELATION_PARASITICS ?= global_routing
CORRELATION_SPEF       ?=
CORRELATION_SETTINGS   ?= tools/estimate_rules.tcl
CORRELATION_NAME       ?= $(CORRELATION_PARASITICS)
CORRELATION_OUT        ?= build/correlation/$(LEVEL)/$(CORRELATION_NAME)

CORRELATION_CASES = func_SS func_FF shift_FF

# Sign-off times a clock gate whose enable is held, so the gate's 'when'
# conditions, which stop the timer's clock there, are taken off a copy of
# the sequential libraries, as sign-off does
CORRELATION_LIB_DIR ?= build/correlation/libs
$(CORRELATION_LIB_DIR)/%.lib:
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $(ASAP7_LIB)/$*.lib > $@

correlation_view = $(if $(filter rdp_lane,$(LEVEL)),,$(CORRELATION_VIEWS)/rdp_lane_func_shift_$(if $(filter SS,$(1)),slow,fast).lib)
correlation_libs = $(filter-out %SEQ_LVT_$(1)_nldm_220123.lib %SEQ_RVT_$(1)_nldm_220123.lib %SEQ_SLVT_$(1)_nldm_220123.lib,\
                     $(call check_libs,$(1))) \
                   $(foreach vt,LVT RVT SLVT,$(CORRELATION_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                   $(call correlation_view,$(1))

.PHONY: correlation
correlation: $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,$(CORRELATION_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	@mkdir -p $(CORRELATION_OUT)
	@for case in $(CORRELATION_CASES); do \
	  mode=$${case%_*}; corner=$${case#*_}; \
	  libs="$(call correlation_libs,SS)"; [ $$corner = FF ] && libs="$(call correlation_libs,FF)"; \
	  env CORRELATION_DB=$(abspath $(CORRELATION_DB)) CORRELATION_LIBS="$$libs" \
	    CORRELATION_SDC=$(abspath $(CORRELATION_SIGNOFF))/timing/$$mode/$$corner/effective.sdc \
	    CORRELATION_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    CORRELATION_SETTINGS="$(abspath $(CORRELATION_SETTINGS))" \
	    CORRELATION_PARASITICS=$(CORRELATION_PARASITICS) \
	    CORRELATION_SPEF=$(if $(CORRELATION_SPEF),$(abspath $(subst %,$$corner,$(CORRELATION_SPEF)))) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    CORRELATION_OUT=$(abspath $(CORRELATION_OUT))/$$case.tsv \
	    $(CHECK_LAYOUT) scripts/correlation/end_slacks.tcl > $(CORRELATION_OUT)/$$case.log 2>&1 \
	    || { tail -5 $(CORRELATION_OUT)/$$case.log; echo "correlation: FAIL session $$case"; exit 1; }; \
	  grep -h "^end_slacks" $(CORRELATION_OUT)/$$case.log; \
	done
	$(PYTHON) scripts/correlation/correlate.py --level $(LEVEL) --signoff $(CORRELATION_SIGNOFF) \
	  --layout $(CORRELATION_OUT) --label "$(CORRELATION_NAME) on $(notdir $(CORRELATION_DB))" \
	  --pairs $(CORRELATION_OUT)/pairs.tsv > $(CORRELATION_OUT)/table.txt
	@cat $(CORRELATION_OUT)/table.txt
