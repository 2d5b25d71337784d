# ----------------------------------------------------------------------------
# timing.mk : failing ends of a signed-off layout at a grade, by class
# ----------------------------------------------------------------------------

# GRADE_LAYOUT is the routed top's database, GRADE_RUN a sign-off run of it
# (its extraction is read), GRADE_VIEWS the partition's views that run read
GRADE_LAYOUT  ?= $(TOP_RESULTS)/6_final.odb
GRADE_RUN     ?= build/signoff_top
GRADE_VIEWS   ?= $(LANE_VIEWS)
GRADE_PERIOD  ?= $(LAYOUT_PERIOD_PS)
GRADE_OUT     ?= build/timing/grade_$(GRADE_PERIOD)
GRADE_MODES    = func shift
GRADE_CORNERS  = SS TT FF

grade_view = $(GRADE_VIEWS)/rdp_lane_func_shift_$(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast)).lib

# Sign-off times a clock gate whose enable is held, so the gate's 'when'
# conditions, which stop OpenSTA's clock there, are taken off a copy of the
# sequential libraries
$(GRADE_OUT)/libs/%.lib:
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $(ASAP7_LIB)/$*.lib > $@

grade_libs = $(filter-out %SEQ_LVT_$(1)_nldm_220123.lib %SEQ_RVT_$(1)_nldm_220123.lib %SEQ_SLVT_$(1)_nldm_220123.lib,\
               $(call check_libs,$(1))) \
             $(foreach vt,LVT RVT SLVT,$(GRADE_OUT)/libs/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(call grade_view,$(1))

GRADE_ENDS = $(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),$(GRADE_OUT)/$(mode)_$(corner).tsv))

.PHONY: grade-ends
grade-ends: $(GRADE_ENDS)
	$(PYTHON) scripts/timing/class_ends.py --period $(GRADE_PERIOD) $(GRADE_ENDS) > $(GRADE_OUT)/classes.txt
	@cat $(GRADE_OUT)/classes.txt

# $(call grade_rule,MODE,CORNER)
define grade_rule
$(GRADE_OUT)/$(1)_$(2).tsv: $(call grade_libs,$(2)) constraints/vostok_rdp.$(1).sdc scripts/timing/grade_ends.tcl
	env GRADE_DB=$(GRADE_LAYOUT) GRADE_SPEF=$(GRADE_RUN)/parasitics/$(2).spef \
	  GRADE_LIBS="$(call grade_libs,$(2))" GRADE_SDC=constraints/vostok_rdp.$(1).sdc \
	  GRADE_OUT=$$@.part CORE_PERIOD_PS=$(GRADE_PERIOD) \
	  $(CHECK_STA) scripts/timing/grade_ends.tcl > $(GRADE_OUT)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(GRADE_OUT)/$(1)_$(2).log; exit 1; }
	@mv $$@.part $$@
endef
$(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),$(eval $(call grade_rule,$(mode),$(corner)))))
