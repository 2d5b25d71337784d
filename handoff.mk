# ----------------------------------------------------------------------------
# handoff.mk : views of both levels for chip integration
# ----------------------------------------------------------------------------

HANDOFF         = build/handoff
HANDOFF_WORK    = $(HANDOFF)/work
HANDOFF_LANE    = $(HANDOFF)/rdp_lane
HANDOFF_TOP     = $(HANDOFF)/vostok_rdp
HANDOFF_SCRIPTS = scripts/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift
HANDOFF_GRADES  = $(GRADE_PERIODS)

# The top is handed off as its own flow routed it
HANDOFF_TOP_LAYOUT = $(TOP_FINAL)

.PHONY: handoff handoff-views handoff-readback handoff-clocks handoff-selftest

# Each run takes the layout tool's threads, so runs go one at a time
.NOTPARALLEL: handoff-views handoff-readback handoff-clocks handoff-selftest

# The routed layouts and the partition's views come first, each by its own
# target, so that an up-to-date layout is left as it is. Read-back and clock
# report both run and are listed even when one of them fails.
handoff:
	$(MAKE) --no-print-directory route-rdp_lane views-rdp_lane
	$(MAKE) --no-print-directory route-vostok_rdp
	$(MAKE) --no-print-directory handoff-views
	@failed=0; \
	$(MAKE) --no-print-directory handoff-readback || failed=1; \
	$(MAKE) --no-print-directory handoff-clocks || failed=1; \
	$(MAKE) --no-print-directory handoff-block-pins || failed=1; \
	echo; cat $(HANDOFF)/views.txt; echo; \
	grep -h "^handoff-" $(HANDOFF)/readback.txt $(HANDOFF)/clock_report.txt $(HANDOFF_BUDGETS); exit $$failed

# ============================================================================
# Libraries and sessions
# ============================================================================

# Cells of every threshold at a corner, and a level's SRAM. The SRAMs have a
# typical view only, which serves every corner.
handoff_tag  = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_libs = $(call check_cell_libs,$(call handoff_tag,$(1))) $(addprefix $(ASAP7_LIB)/,$(2))

LANE_SRAM_LIB = fakeregfile_64x64.lib
TOP_SRAM_LIB  = fakeram_256x128.lib

# Each corner's libraries, then the named levels' views of that corner
# $(call handoff_lib_env,SRAM_LIBS,VIEW_STEMS)
handoff_lib_env  = HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),\
                     HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(corner),$(1)) \
                     $(foreach stem,$(2),$(abspath $(stem))_$(corner).lib)")
handoff_spef_env = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(abspath $(1))_$(corner).spef)

# A run of one of scripts/handoff in the layout tool, on the final database
# of the partition (lane) or the top (top). It counts only if the script
# printed its last line.
# $(call handoff_session,lane|top,SCRIPT,LOG,ENV)
handoff_session = echo "$(basename $(2)): $(3)" && mkdir -p $(dir $(3)) && \
                  { { $(call $(1)_script,$(HANDOFF_SCRIPTS)/$(2),6_final,$(4) \
                        $(if $(filter top,$(1)),HANDOFF_DB=$(abspath $(HANDOFF_TOP_LAYOUT)).odb)) > $(3) 2>&1 && \
                      grep -q "^$(basename $(2)): done" $(3); } || \
                    { tail -20 $(3); echo "$(3): the run did not finish"; false; }; }

# Each level as integration reads it, by its hand-off netlist, abstracts and
# views
lane_design  = rdp_lane
lane_handoff = $(HANDOFF_LANE)/rdp_lane
lane_lefs    = $(CHECK_LEFS)
lane_blocks  =
top_design   = vostok_rdp
top_handoff  = $(HANDOFF_TOP)/vostok_rdp
top_lefs     = $(CHECK_LEFS) $(HANDOFF_LANE)/rdp_lane.lef
top_blocks   = $(HANDOFF_LANE)/rdp_lane

# Budget references are taken in the timer that sign-off runs, with the
# helper's branch that sign-off takes. The layout tool's timer puts the means
# some 2 ps higher on the same views, which is more than the read-back allows.
# The project's SDC takes the grade's period from the environment. A
# hand-off SDC is read without it, so one that still needs it fails.
# $(call handoff_timer,lane|top,CORNER,SDC,TABLE,LOG[,PERIOD[,PORTS]])
handoff_timer = echo "mean_arrival: $(strip $(5))" && mkdir -p $(dir $(4)) $(dir $(5)) && \
                { { env $(if $(6),CORE_PERIOD_PS=$(strip $(6)),-u CORE_PERIOD_PS) \
                      $(if $(7),HANDOFF_PORT_REGISTERS="$(strip $(7))") \
                      HANDOFF_DESIGN=$($(1)_design) HANDOFF_LEFS="$(abspath $($(1)_lefs))" HANDOFF_CORNER=$(2) \
                      HANDOFF_LIBS="$(call handoff_libs,$(2),$($(1)_sram)) $(foreach stem,$($(1)_blocks),$(abspath $(stem))_$(2).lib)" \
                      HANDOFF_NETLIST=$(abspath $($(1)_handoff)).v HANDOFF_SPEF=$(abspath $($(1)_handoff))_$(2).spef \
                      HANDOFF_SDC=$(abspath $(3)) HANDOFF_REFERENCES=$(abspath $(4)) \
                      $(OPENROAD) -exit -no_init -no_splash -threads 1 $(HANDOFF_SCRIPTS)/mean_arrival.tcl > $(5) 2>&1 && \
                    grep -q "^mean_arrival: done" $(5); } || \
                  { tail -20 $(5); echo "$(5): the run did not finish"; false; }; }

# Parasitics of a routed level as sign-off extracts them: its extractor, in
# the open tool from the DEF, with sign-off's via resistances. The layout
# tool's own extraction puts the same vias in, but cuts and loads long wires
# otherwise, and read the top's core_clk mean 16.6 ps below sign-off's at SS.
# ASAP7 has one set of rules, so the one file serves every corner.
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# $(call handoff_parasitics,DEF,LEFS,SPEF,LOG)
handoff_parasitics = echo "parasitics: $(strip $(4))" && mkdir -p $(dir $(3)) $(dir $(4)) && \
                     { { env HANDOFF_LEFS="$(abspath $(2))" HANDOFF_DEF=$(abspath $(1)) HANDOFF_RULES=$(HANDOFF_RULES) \
                           HANDOFF_SPEF=$(abspath $(3)) \
                           $(OPENROAD) -exit -no_init -no_splash -threads 1 $(HANDOFF_SCRIPTS)/parasitics.tcl > $(4) 2>&1 && \
                         grep -q "^parasitics: done" $(4); } || \
                       { tail -20 $(4); echo "$(4): the run did not finish"; false; }; }

# Constraints are resolved for one mode, corner and grade at a time, named
# LEVEL.MODE.CORNER.PERIOD
handoff_mode   = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(word 2,$(subst ., ,$(1)))
handoff_grade  = $(word 3,$(subst ., ,$(1)))
HANDOFF_SDC_STEMS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                      $(foreach grade,$(HANDOFF_GRADES),$(mode).$(corner).$(grade))))

# ============================================================================
# Partition
# ============================================================================

LANE_HANDOFF_SPEFS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/rdp_lane_$(corner).spef)
LANE_HANDOFF_LIBS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/rdp_lane_$(corner).lib)
LANE_HANDOFF_FUNC   = $(HANDOFF_LANE)/rdp_lane.lef $(LANE_HANDOFF_LIBS) $(LANE_HANDOFF_SPEFS)
LANE_HANDOFF_VIEWS  = $(HANDOFF_WORK)/rdp_lane/views
LANE_HANDOFF_SDCS   = $(foreach stem,$(HANDOFF_SDC_STEMS),$(HANDOFF_LANE)/rdp_lane.$(stem).sdc)
LANE_SHIFT_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/rdp_lane_shift_$(corner).lib)
LANE_HANDOFF        = $(HANDOFF_LANE)/rdp_lane.gds $(HANDOFF_LANE)/rdp_lane.v $(LANE_HANDOFF_FUNC) $(LANE_SHIFT_LIBS) \
                      $(LANE_HANDOFF_SDCS)

# The abstract is that of views-rdp_lane, which the top was built with
$(HANDOFF_LANE)/rdp_lane.lef: $(LANE_VIEWS)/rdp_lane.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_WORK)/rdp_lane.spef: $(LANE_FINAL).gds $(HANDOFF_SCRIPTS)/parasitics.tcl
	@$(call handoff_parasitics,$(LANE_FINAL).def,$(CHECK_LEFS),$@,$(HANDOFF_WORK)/rdp_lane/parasitics.log) \
	  || { rm -f $@; exit 1; }

$(LANE_HANDOFF_SPEFS): $(HANDOFF_LANE)/rdp_lane_%.spef: $(HANDOFF_WORK)/rdp_lane.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_WORK)/rdp_lane.views.sdc: $(LANE_SDC)
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $< > $@

# The functional views are written as views-rdp_lane writes its own, one
# corner a session, on those parasitics
$(LANE_HANDOFF_LIBS) &: $(LANE_RESULTS)/6_final.odb $(HANDOFF_WORK)/rdp_lane.spef $(HANDOFF_WORK)/rdp_lane.views.sdc \
    flow/write_views.tcl
	@mkdir -p $(HANDOFF_LANE) $(LANE_HANDOFF_VIEWS)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "write_views: $(LANE_HANDOFF_VIEWS)/$$corner.log"; \
	  $(call lane_script,flow/write_views.tcl,6_final,VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(LANE_HANDOFF_VIEWS)) \
	    VIEW_SDC=$(abspath $(HANDOFF_WORK))/rdp_lane.views.sdc VIEW_SPEF=$(abspath $(HANDOFF_WORK))/rdp_lane.spef \
	    PARASITICS=extracted) > $(LANE_HANDOFF_VIEWS)/$$corner.log 2>&1 && \
	  cp $(LANE_HANDOFF_VIEWS)/rdp_lane_$$corner.lib $(HANDOFF_LANE)/ || \
	  { tail -20 $(LANE_HANDOFF_VIEWS)/$$corner.log; rm -f $(LANE_HANDOFF_LIBS); exit 1; }; \
	done

# Shift-mode views on the same parasitics, one corner a session and without
# driving cells, as the functional ones are written
$(HANDOFF_WORK)/%.shift.views.sdc: constraints/%.shift.sdc
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $< > $@

# With one clock on the scan_clk and core_clk ports, the timing model refers
# every arc to the scan_clk pin, which the top reaches by another trunk than
# core_clk. The core_clk port gets a clock of its own with the same
# waveform, so the core chains are timed from their own pin.
LANE_SHIFT_CLOCK = create_clock -name scan_clk \(.*\)
LANE_CORE_CLOCK  = create_clock -name scan_clk_core \2 [get_ports core_clk]

$(HANDOFF_WORK)/rdp_lane.shift.views.sdc: constraints/rdp_lane.shift.sdc
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $< | \
	  sed -e 's/^\($(LANE_SHIFT_CLOCK)\) \[get_ports {scan_clk core_clk}\]$$/\1 [get_ports scan_clk]\n$(LANE_CORE_CLOCK)/' > $@
	@grep -q "^create_clock -name scan_clk_core .*core_clk" $@ || { echo "$@: no clock of its own on core_clk"; rm -f $@; exit 1; }

$(LANE_SHIFT_LIBS) &: $(LANE_RESULTS)/6_final.odb $(HANDOFF_WORK)/rdp_lane.shift.views.sdc $(LANE_HANDOFF_SPEFS) \
    $(HANDOFF_SCRIPTS)/level_views.tcl
	@mkdir -p $(HANDOFF_LANE)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,lane,level_views.tcl,$(HANDOFF_WORK)/rdp_lane/views_shift_$$corner.log,\
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=shift HANDOFF_DIR=$(abspath $(HANDOFF_LANE)) \
	    HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/rdp_lane.shift.views.sdc \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_LANE))/rdp_lane_$$corner.spef \
	    $(call handoff_lib_env,$(LANE_SRAM_LIB))) || { rm -f $(LANE_SHIFT_LIBS); exit 1; }; \
	done

# Both modes' hand-off views of a corner in one cell, for the top's sign-off
# (views-rdp_lane-func-shift)
$(LANE_VIEWS)/rdp_lane_func_shift_%.lib: $(LANE_VIEWS)/rdp_lane.lef $(HANDOFF_LANE)/rdp_lane_%.lib \
    $(HANDOFF_LANE)/rdp_lane_shift_%.lib $(HANDOFF_SCRIPTS)/merge_views.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/merge_views.py --func $(HANDOFF_LANE)/rdp_lane_$*.lib \
	  --shift $(HANDOFF_LANE)/rdp_lane_shift_$*.lib --library rdp_lane_func_shift_$* --out $@

$(HANDOFF_LANE)/rdp_lane.gds: $(LANE_FINAL).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_LANE)/rdp_lane.v: $(LANE_RESULTS)/6_final.odb $(HANDOFF_SCRIPTS)/level_layout.tcl
	@mkdir -p $(dir $@)
	@$(call handoff_session,lane,level_layout.tcl,$(HANDOFF_WORK)/rdp_lane/layout.log,\
	  HANDOFF_NETLIST=$(abspath $@)) || { rm -f $@; exit 1; }

$(HANDOFF_WORK)/rdp_lane.%.references: $(HANDOFF_LANE)/rdp_lane.v $(LANE_HANDOFF_LIBS) $(LANE_HANDOFF_SPEFS) \
    $(foreach mode,$(HANDOFF_MODES),constraints/rdp_lane.$(mode).sdc) $(HANDOFF_SCRIPTS)/mean_arrival.tcl
	@$(call handoff_timer,lane,$(call handoff_corner,$*),constraints/rdp_lane.$(call handoff_mode,$*).sdc,$@,\
	  $(HANDOFF_WORK)/rdp_lane/mean_arrival_$*.log,$(call handoff_grade,$*)) || { rm -f $@; exit 1; }

$(HANDOFF_LANE)/rdp_lane.%.sdc: $(HANDOFF_WORK)/rdp_lane.%.references \
    $(foreach mode,$(HANDOFF_MODES),constraints/rdp_lane.$(mode).sdc) $(HANDOFF_SCRIPTS)/standalone_sdc.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/standalone_sdc.py --sdc constraints/rdp_lane.$(call handoff_mode,$*).sdc \
	  --references $< --level rdp_lane --mode $(call handoff_mode,$*) --corner $(call handoff_corner,$*) \
	  --period $(call handoff_grade,$*) --out $@

# ============================================================================
# Top
# ============================================================================

TOP_HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/vostok_rdp_$(corner).lib)
TOP_HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/vostok_rdp_$(corner).spef)
TOP_HANDOFF_VIEWS = $(TOP_HANDOFF_LIBS) $(TOP_HANDOFF_SPEFS)
TOP_SHIFT_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/vostok_rdp_shift_$(corner).lib)
TOP_HANDOFF_SDCS  = $(foreach stem,$(HANDOFF_SDC_STEMS),$(HANDOFF_TOP)/vostok_rdp.$(stem).sdc)
TOP_HANDOFF       = $(HANDOFF_TOP)/vostok_rdp.gds $(HANDOFF_TOP)/vostok_rdp.lef $(HANDOFF_TOP)/vostok_rdp.v \
                    $(TOP_HANDOFF_VIEWS) $(TOP_SHIFT_LIBS) $(TOP_HANDOFF_SDCS) $(TOP_HANDOFF_BUDGETS)

$(HANDOFF_TOP)/vostok_rdp.gds: $(HANDOFF_TOP_LAYOUT).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/vostok_rdp.v $(HANDOFF_TOP)/vostok_rdp.lef &: $(HANDOFF_TOP_LAYOUT).odb \
    $(HANDOFF_SCRIPTS)/level_layout.tcl
	@mkdir -p $(HANDOFF_TOP)
	@$(call handoff_session,top,level_layout.tcl,$(HANDOFF_WORK)/vostok_rdp/layout.log,\
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_TOP))/vostok_rdp.v HANDOFF_LEF=$(abspath $(HANDOFF_TOP))/vostok_rdp.lef) \
	  || { rm -f $(HANDOFF_TOP)/vostok_rdp.v $(HANDOFF_TOP)/vostok_rdp.lef; exit 1; }

# The partitions' drivers are the top's cells, and the top's own are the
# chip's, so no port keeps one
$(HANDOFF_WORK)/vostok_rdp.views.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF_WORK)/vostok_rdp.spef: $(HANDOFF_TOP_LAYOUT).def $(LANE_VIEWS)/rdp_lane.lef $(HANDOFF_SCRIPTS)/parasitics.tcl
	@$(call handoff_parasitics,$(HANDOFF_TOP_LAYOUT).def,$(CHECK_LEFS) $(LANE_VIEWS)/rdp_lane.lef,$@,\
	  $(HANDOFF_WORK)/vostok_rdp/parasitics.log) || { rm -f $@; exit 1; }

$(TOP_HANDOFF_SPEFS): $(HANDOFF_TOP)/vostok_rdp_%.spef: $(HANDOFF_WORK)/vostok_rdp.spef
	@mkdir -p $(dir $@)
	cp $< $@

# The own timing checks of the routed levels read these two extractions and
# the partition's merged views
ifeq ($(CHECK_STAGE),final)
check-flat-timing check-worst-paths check-clocks handoff-scan-in: $(LANE_CHECK_SPEF) $(TOP_CHECK_SPEF) \
    $(foreach corner,slow fast,$(CHECK_LEVEL_VIEW)_$(corner).lib)
endif

# One corner after another, each with the partition's view of that corner
$(TOP_HANDOFF_LIBS) &: $(HANDOFF_TOP_LAYOUT).odb $(HANDOFF_WORK)/vostok_rdp.views.sdc $(HANDOFF_WORK)/vostok_rdp.spef \
    $(LANE_HANDOFF_LIBS) $(HANDOFF_SCRIPTS)/level_views.tcl
	@mkdir -p $(HANDOFF_TOP)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,top,level_views.tcl,$(HANDOFF_WORK)/vostok_rdp/views_$$corner.log,\
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF_TOP)) \
	    HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/vostok_rdp.views.sdc \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_WORK))/vostok_rdp.spef \
	    $(call handoff_lib_env,$(TOP_SRAM_LIB),$(HANDOFF_LANE)/rdp_lane)) || { rm -f $(TOP_HANDOFF_LIBS); exit 1; }; \
	done

# Shift mode likewise, each corner with the partition's shift view of that
# corner
$(TOP_SHIFT_LIBS) &: $(HANDOFF_TOP_LAYOUT).odb $(HANDOFF_WORK)/vostok_rdp.shift.views.sdc $(TOP_HANDOFF_SPEFS) \
    $(LANE_SHIFT_LIBS) $(HANDOFF_SCRIPTS)/level_views.tcl
	@mkdir -p $(HANDOFF_TOP)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,top,level_views.tcl,$(HANDOFF_WORK)/vostok_rdp/views_shift_$$corner.log,\
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=shift HANDOFF_DIR=$(abspath $(HANDOFF_TOP)) \
	    HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/vostok_rdp.shift.views.sdc \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_TOP))/vostok_rdp_$$corner.spef \
	    $(call handoff_lib_env,$(TOP_SRAM_LIB),$(HANDOFF_LANE)/rdp_lane_shift)) || { rm -f $(TOP_SHIFT_LIBS); exit 1; }; \
	done

$(HANDOFF_WORK)/vostok_rdp.%.references: $(HANDOFF_TOP)/vostok_rdp.v $(HANDOFF_LANE)/rdp_lane.lef $(TOP_HANDOFF_SPEFS) \
    $(LANE_HANDOFF_LIBS) $(foreach mode,$(HANDOFF_MODES),constraints/vostok_rdp.$(mode).sdc) $(HANDOFF_SCRIPTS)/mean_arrival.tcl
	@$(call handoff_timer,top,$(call handoff_corner,$*),constraints/vostok_rdp.$(call handoff_mode,$*).sdc,$@,\
	  $(HANDOFF_WORK)/vostok_rdp/mean_arrival_$*.log,$(call handoff_grade,$*),$(call handoff_ports,$*)) \
	  || { rm -f $@; exit 1; }

$(HANDOFF_TOP)/vostok_rdp.%.sdc: $(HANDOFF_WORK)/vostok_rdp.%.references \
    $(foreach mode,$(HANDOFF_MODES),constraints/vostok_rdp.$(mode).sdc) $(HANDOFF_SCRIPTS)/standalone_sdc.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/standalone_sdc.py --sdc constraints/vostok_rdp.$(call handoff_mode,$*).sdc \
	  --references $< --level vostok_rdp --mode $(call handoff_mode,$*) --corner $(call handoff_corner,$*) \
	  --period $(call handoff_grade,$*) --out $@

HANDOFF_TABLES = $(foreach level,rdp_lane vostok_rdp,\
                   $(foreach stem,$(HANDOFF_SDC_STEMS),$(HANDOFF_WORK)/$(level).$(stem).references))

# Read stream budgets: the functional sessions of the top also list the
# register that launches each controller output and its clock arrival, and
# each grade's budgets are written from them, one table a grade
HANDOFF_READ_PORTS   = mc_*
handoff_ports        = $(if $(filter func,$(call handoff_mode,$(1))),$(HANDOFF_READ_PORTS))
HANDOFF_BUDGETS      = $(HANDOFF)/read_budgets.txt
TOP_HANDOFF_BUDGETS  = $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_TOP)/vostok_rdp.read_budgets.$(grade).csv)
handoff_budget_grade = --grade $(1) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/vostok_rdp.func.$(corner).$(1).references)

$(HANDOFF_BUDGETS) $(TOP_HANDOFF_BUDGETS) &: $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_WORK)/vostok_rdp.func.$(corner).$(grade).references)) $(HANDOFF_SCRIPTS)/read_budgets.py
	@mkdir -p $(HANDOFF_TOP)
	$(PYTHON) $(HANDOFF_SCRIPTS)/read_budgets.py $(foreach grade,$(HANDOFF_GRADES),$(call handoff_budget_grade,$(grade))) \
	  --csv $(HANDOFF_TOP)/vostok_rdp.read_budgets.PERIOD.csv --out $(HANDOFF_BUDGETS) > /dev/null \
	  || { cat $(HANDOFF_BUDGETS); rm -f $(TOP_HANDOFF_BUDGETS); exit 1; }

handoff-views: $(LANE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF_TABLES) $(HANDOFF_BUDGETS)

# ============================================================================
# Read-back
# ============================================================================

# Each view is read as integration reads it: the abstracts and Liberty in
# the timer, each netlist linked against them with its parasitics and the
# constraints of each mode and corner, and each GDS against its abstract. The
# verdict is taken from the logs, so a run that stops early fails too.
HANDOFF_READ = $(HANDOFF_WORK)/read

# Each hand-off SDC is also read alone in the timer of its references, and
# the reference of every budget is compared with the helper's mean of that
# corner, as it took it from the project's SDC. That mean is compared in turn
# with sign-off's run on the same layout, mode and corner, each clock's within
# 1 ps. A missing run fails the read-back.
HANDOFF_SDC_CASES = $(foreach level,rdp_lane vostok_rdp,$(foreach stem,$(HANDOFF_SDC_STEMS),$(level).$(stem)))
HANDOFF_SDC_LOGS  = $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_READ)/netlist_$(case).log \
                      $(HANDOFF_READ)/timer_$(case).log $(HANDOFF_READ)/references_$(case).log)

HANDOFF_READ_LOGS = $(HANDOFF_READ)/views_rdp_lane.log $(HANDOFF_READ)/views_vostok_rdp.log \
                    $(HANDOFF_READ)/views_rdp_lane_shift.log $(HANDOFF_READ)/views_vostok_rdp_shift.log $(HANDOFF_SDC_LOGS) \
                    $(HANDOFF_READ)/gds_rdp_lane.log $(HANDOFF_READ)/gds_vostok_rdp.log

lane_sram = $(LANE_SRAM_LIB)
top_sram  = $(TOP_SRAM_LIB)

# The partition's core_clk pin carries scan_clk in shift mode, so its core
# chains are timed against that pin
lane_scan_clocks = scan_clk core_clk
top_scan_clocks  = scan_clk

# A shift view must also give every scan_in pin setup and hold against a
# scan clock pin, and every scan_out pin a clock-to-output arc from one.
# $(call handoff_read_views,lane|top,DESIGN,LEFS,VIEW_STEMS,LOG[,shift])
handoff_read_views = $(call handoff_session,$(1),read_views.tcl,$(5),HANDOFF_DESIGN=$(2) \
                       HANDOFF_LEFS="$(abspath $(3))" $(call handoff_lib_env,$($(1)_sram),$(4)) \
                       $(if $(6),HANDOFF_LIBRARY=$(2)_$(6) HANDOFF_SCAN_CLOCKS="$($(1)_scan_clocks)"))

# The top's netlist links each mode's view of the partition, in the
# read-back of each mode's constraints
lane_view_func  = rdp_lane
lane_view_shift = rdp_lane_shift

# Sign-off's runs of the levels as handed off, one a grade. The pin audit
# reads the runs of the 1.0 GHz grade, since it does not follow the period.
lane_signoff_run_1000 = build/signoff_lane
lane_signoff_run_909  = build/signoff_lane_1g1
top_signoff_run_1000  = build/signoff_top
top_signoff_run_909   = build/signoff_top_1g1
lane_signoff_run      = $(lane_signoff_run_1000)
top_signoff_run       = $(top_signoff_run_1000)

# The level of LEVEL.MODE.CORNER.PERIOD, its corner and grade, its hand-off
# SDC and sign-off's facts of that mode, corner and grade
case_level  = $(if $(filter rdp_lane.%,$(1)),lane,top)
case_mode   = $(word 2,$(subst ., ,$(1)))
case_corner = $(word 3,$(subst ., ,$(1)))
case_grade  = $(word 4,$(subst ., ,$(1)))
case_sdc    = $(HANDOFF)/$(firstword $(subst ., ,$(1)))/$(1).sdc
case_blocks = $(if $(filter lane,$(call case_level,$(1))),,$(HANDOFF_LANE)/$(lane_view_$(call case_mode,$(1))))
case_facts  = $($(call case_level,$(1))_signoff_run_$(call case_grade,$(1)))/timing/$(call case_mode,$(1))/$(call \
                handoff_tag,$(call case_corner,$(1)))/sta.tsv

# HANDOFF_CORNERS follows the libraries of every corner, so the session
# loads only the corner that the SDC was resolved for
# $(call handoff_read_sdc,CASE,SDC,LOG)
handoff_read_sdc = $(call handoff_session,$(call case_level,$(1)),read_netlist.tcl,$(strip $(3)),\
                     HANDOFF_DESIGN=$($(call case_level,$(1))_design) \
                     HANDOFF_LEFS="$(abspath $($(call case_level,$(1))_lefs))" \
                     $(call handoff_lib_env,$($(call case_level,$(1))_sram),$(call case_blocks,$(1))) \
                     HANDOFF_CORNERS=$(call case_corner,$(1)) HANDOFF_NETLIST=$(abspath $($(call case_level,$(1))_handoff)).v \
                     $(call handoff_spef_env,$($(call case_level,$(1))_handoff)) HANDOFF_SDC=$(abspath $(2)))

# Mean arrivals at the top in release 1.2 (run R76, top sign-off), in ps at
# SS, TT and FF. Each functional mean of the top's hand-off must lie within
# 10 ps of them at both grades.
HANDOFF_BASELINE_NAME     = release 1.2 (R76)
HANDOFF_BASELINE_core_clk = 541.1 437.6 384.0
HANDOFF_BASELINE_csr_clk  = 540.0 433.7 378.8
HANDOFF_BASELINE_PS       = 10

handoff_corner_index = $(if $(filter slow,$(1)),1,$(if $(filter typical,$(1)),2,3))
case_baseline = $(if $(filter top.func,$(call case_level,$(1)).$(call case_mode,$(1))),\
                  $(foreach clock,core_clk csr_clk,--baseline \
                    $(clock)=$(word $(call handoff_corner_index,$(call case_corner,$(1))),$(HANDOFF_BASELINE_$(clock)))) \
                  --baseline-name "$(HANDOFF_BASELINE_NAME)" --baseline-tolerance-ps $(HANDOFF_BASELINE_PS))

# $(call handoff_check_sdc,CASE,SDC,FOLDER)
handoff_check_sdc = rm -f $(3)/$(1).references; \
                    $(call handoff_timer,$(call case_level,$(1)),$(call case_corner,$(1)),$(2),\
                      $(3)/$(1).references,$(3)/timer_$(1).log); \
                    $(PYTHON) $(HANDOFF_SCRIPTS)/check_references.py --signoff $(HANDOFF_WORK)/$(1).references \
                      --handoff $(3)/$(1).references --name $(notdir $(2)) $(call case_baseline,$(1)) \
                      --signoff-run $(call case_facts,$(1)) > $(3)/references_$(1).log 2>&1

HANDOFF_FACTS = $(foreach case,$(HANDOFF_SDC_CASES),$(call case_facts,$(case)))

$(HANDOFF_WORK)/readback.ok: $(LANE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF_TABLES) $(wildcard $(HANDOFF_FACTS)) \
    $(HANDOFF_SCRIPTS)/read_views.tcl $(HANDOFF_SCRIPTS)/read_netlist.tcl $(HANDOFF_SCRIPTS)/mean_arrival.tcl \
    $(HANDOFF_SCRIPTS)/check_references.py $(HANDOFF_SCRIPTS)/check_gds.py $(HANDOFF_SCRIPTS)/judge_readback.py
	@rm -f $@ $(HANDOFF_READ_LOGS)
	@-$(call handoff_read_views,lane,rdp_lane,$(CHECK_LEFS) $(HANDOFF_LANE)/rdp_lane.lef,\
	  $(HANDOFF_LANE)/rdp_lane,$(HANDOFF_READ)/views_rdp_lane.log)
	@-$(call handoff_read_views,top,vostok_rdp,$(CHECK_LEFS) $(HANDOFF_LANE)/rdp_lane.lef $(HANDOFF_TOP)/vostok_rdp.lef,\
	  $(HANDOFF_LANE)/rdp_lane $(HANDOFF_TOP)/vostok_rdp,$(HANDOFF_READ)/views_vostok_rdp.log)
	@-$(call handoff_read_views,lane,rdp_lane,$(CHECK_LEFS) $(HANDOFF_LANE)/rdp_lane.lef,\
	  $(HANDOFF_LANE)/rdp_lane_shift,$(HANDOFF_READ)/views_rdp_lane_shift.log,shift)
	@-$(call handoff_read_views,top,vostok_rdp,$(CHECK_LEFS) $(HANDOFF_LANE)/rdp_lane.lef $(HANDOFF_TOP)/vostok_rdp.lef,\
	  $(HANDOFF_LANE)/rdp_lane_shift $(HANDOFF_TOP)/vostok_rdp_shift,$(HANDOFF_READ)/views_vostok_rdp_shift.log,shift)
	@-$(foreach case,$(HANDOFF_SDC_CASES),$(call handoff_read_sdc,$(case),$(call case_sdc,$(case)),\
	  $(HANDOFF_READ)/netlist_$(case).log);)
	@-$(foreach case,$(HANDOFF_SDC_CASES),$(call handoff_check_sdc,$(case),$(call case_sdc,$(case)),$(HANDOFF_READ));)
	-$(PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF_LANE)/rdp_lane.gds --lef $(HANDOFF_LANE)/rdp_lane.lef \
	  --top rdp_lane > $(HANDOFF_READ)/gds_rdp_lane.log 2>&1
	-$(PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF_TOP)/vostok_rdp.gds --lef $(HANDOFF_TOP)/vostok_rdp.lef \
	  --top vostok_rdp --block rdp_lane=$(HANDOFF_LANE)/rdp_lane.lef > $(HANDOFF_READ)/gds_vostok_rdp.log 2>&1
	$(PYTHON) $(HANDOFF_SCRIPTS)/judge_readback.py $(foreach view,$(LANE_HANDOFF) $(TOP_HANDOFF),--view $(view)) \
	  $(foreach log,$(HANDOFF_READ_LOGS),--log $(log)) --views-table $(HANDOFF)/views.txt --report $(HANDOFF)/readback.txt
	@touch $@

handoff-readback: $(HANDOFF_WORK)/readback.ok

# ============================================================================
# Clock and Gray report
# ============================================================================

# The flat sessions and report of check-clocks on the routed layouts, at SS
# for the limits, at FF for csr_clk against core_clk, and in shift mode for
# scan_clk
HANDOFF_CLOCKS = $(HANDOFF_WORK)/clocks

$(HANDOFF_WORK)/clocks.ok: LANE_CHECK_NETLIST = $(LANE_RESULTS)/6_final.v
$(HANDOFF_WORK)/clocks.ok: LANE_CHECK_SPEF    = $(HANDOFF_WORK)/rdp_lane.spef
$(HANDOFF_WORK)/clocks.ok: TOP_CHECK_NETLIST  = $(HANDOFF_TOP_LAYOUT).v
$(HANDOFF_WORK)/clocks.ok: TOP_CHECK_SPEF     = $(HANDOFF_WORK)/vostok_rdp.spef
$(HANDOFF_WORK)/clocks.ok: CHECK_LEVEL_VIEW   = $(LANE_VIEWS)/rdp_lane_func_shift
$(HANDOFF_WORK)/clocks.ok: CHECK_CLOCKS       = propagated

$(HANDOFF_WORK)/clocks.ok: $(LANE_RESULTS)/6_final.odb $(HANDOFF_TOP_LAYOUT).odb $(LANE_VIEWS)/rdp_lane.lef \
    $(HANDOFF_WORK)/rdp_lane.spef $(HANDOFF_WORK)/vostok_rdp.spef $(LANE_FUNC_SHIFT_VIEWS) \
    constraints/vostok_rdp.func.sdc constraints/vostok_rdp.shift.sdc scripts/checks/crossings.sdc \
    scripts/checks/flat_timing.py scripts/checks/flat_timing.tcl scripts/checks/clock_report.py \
    $(HANDOFF_SCRIPTS)/clock_handoff.py
	@rm -f $@
	$(call check_flat,$(HANDOFF_CLOCKS)/func_ss,$(CHECK_FUNC),$(CHECK_SS),--detail func:ss --tables-only)
	$(call check_flat,$(HANDOFF_CLOCKS)/func_ff,$(CHECK_FUNC),$(CHECK_FF),--detail func:ff --tables-only)
	$(call check_flat,$(HANDOFF_CLOCKS)/shift_ss,$(CHECK_SHIFT),$(CHECK_SS),--detail shift:ss --tables-only)
	-$(PYTHON) scripts/checks/clock_report.py --session $(HANDOFF_CLOCKS)/func_ss/func_ss $(CLOCK_LIMITS) $(GRAY_LIMITS) \
	  --label core-lane-gray --out $(HANDOFF_CLOCKS)/report > $(HANDOFF_CLOCKS)/clock_report.log
	$(PYTHON) $(HANDOFF_SCRIPTS)/clock_handoff.py --base $(HANDOFF_CLOCKS)/report/clock_report.txt \
	  --base-label core-lane-gray --func ss $(HANDOFF_CLOCKS)/func_ss/func_ss --func ff $(HANDOFF_CLOCKS)/func_ff/func_ff \
	  --shift $(HANDOFF_CLOCKS)/shift_ss/shift_ss --csr-limits 590:100 --out $(HANDOFF)/clock_report.txt
	@touch $@

handoff-clocks: $(HANDOFF_WORK)/clocks.ok

# ============================================================================
# Scan inputs on the shift views against flat timing
# ============================================================================

# Shift-mode setup and hold from each scan_in port into the partitions, at
# FF and SS, timed by the top on the partitions' shift views and by flat
# timing on the netlists and parasitics that check-flat-timing reads. It is
# a report and fails only when a session does not load or a list is empty.
HANDOFF_SCAN_IN = $(HANDOFF_WORK)/scan_in

.PHONY: handoff-scan-in
handoff-scan-in: $(LANE_SHIFT_LIBS) $(CHECK_LEVEL_FILES)
	$(PYTHON) scripts/checks/scan_in_paths.py $(CHECK_FLAT_DESIGN) $(CHECK_SHIFT) $(CHECK_FF) $(CHECK_SS) \
	  --view-lib ff $(HANDOFF_LANE)/rdp_lane_shift_fast.lib --view-lib ss $(HANDOFF_LANE)/rdp_lane_shift_slow.lib \
	  --clocks $(CHECK_CLOCKS) --jobs $(CHECK_THREADS) --out $(HANDOFF_SCAN_IN)

# ============================================================================
# Partition pins in the top's timing audit
# ============================================================================

# The top's audit counts a partition pin as unconstrained where the merged
# view's arcs of the other mode start at a clock pin that this mode holds.
# Each such pin must end setup and hold paths at the top at every corner,
# and its port must have a clocked budget in the partition's own run. It
# reads sign-off's runs, and fails on a pin untimed on either side or a run
# that is missing.
HANDOFF_BLOCK_PINS = $(HANDOFF_WORK)/block_pins.txt

.PHONY: handoff-block-pins
handoff-block-pins:
	$(PYTHON) $(HANDOFF_SCRIPTS)/check_block_pins.py --top $(top_signoff_run) --block $(lane_signoff_run) \
	  --out $(HANDOFF_BLOCK_PINS)

# ============================================================================
# Self-test on bad views
# ============================================================================

# Each case runs on a copy of the partition's views or of the clock tables
# with one fault, and must fail with the line that names it
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
HANDOFF_BAD      = $(HANDOFF_SELFTEST)/bad

# The cases take the files of the layout's grade
HANDOFF_CASE_GRADE = $(LAYOUT_PERIOD_PS)
HANDOFF_CASE_FUNC  = rdp_lane.func.slow.$(HANDOFF_CASE_GRADE)
HANDOFF_CASE_FAST  = rdp_lane.func.fast.$(HANDOFF_CASE_GRADE)
HANDOFF_CASE_SHIFT = rdp_lane.shift.slow.$(HANDOFF_CASE_GRADE)
HANDOFF_CASE_TOP   = vostok_rdp.func.slow.$(HANDOFF_CASE_GRADE)
HANDOFF_BAD_LANE = $(addprefix $(HANDOFF_BAD)/,$(notdir $(LANE_HANDOFF_FUNC)) rdp_lane.v $(HANDOFF_CASE_FUNC).sdc)

# $(call handoff_expect_failure,NAME,PATTERN)
define handoff_expect_failure
	@if { $(HANDOFF_CASE_$(1)); } > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
	  tail -20 $(HANDOFF_SELFTEST)/$(1).log; echo "handoff-selftest: $(1) passed its bad input"; exit 1; \
	elif grep -Eq '$(2)' $(HANDOFF_SELFTEST)/$(1).log; then \
	  grep -Eh '$(2)' $(HANDOFF_SELFTEST)/$(1).log | head -3; echo "handoff-selftest: $(1) failed as expected"; \
	else tail -20 $(HANDOFF_SELFTEST)/$(1).log; echo "handoff-selftest: $(1) failed for another reason"; exit 1; fi
endef

# A port that the netlist lacks, named in the functional SDC
HANDOFF_CASE_missing-port = $(call handoff_read_sdc,$(HANDOFF_CASE_FUNC),$(HANDOFF_BAD)/$(HANDOFF_CASE_FUNC).sdc,\
                              $(HANDOFF_SELFTEST)/netlist.log); \
                            $(PYTHON) $(HANDOFF_SCRIPTS)/judge_readback.py --log $(HANDOFF_SELFTEST)/netlist.log \
                              --report $(HANDOFF_SELFTEST)/missing-port.txt

# The typical timing view cut short
HANDOFF_CASE_cut-liberty = $(call handoff_read_views,lane,rdp_lane,$(CHECK_LEFS) $(HANDOFF_BAD)/rdp_lane.lef,\
                             $(HANDOFF_BAD)/rdp_lane,$(HANDOFF_SELFTEST)/views.log); \
                           $(PYTHON) $(HANDOFF_SCRIPTS)/judge_readback.py --log $(HANDOFF_SELFTEST)/views.log \
                             --report $(HANDOFF_SELFTEST)/cut-liberty.txt

# The typical shift view without the setup and hold arcs of scan_in[3]
HANDOFF_CASE_lost-scan-arcs = $(call handoff_read_views,lane,rdp_lane,$(CHECK_LEFS) $(HANDOFF_BAD)/rdp_lane.lef,\
                                $(HANDOFF_BAD)/rdp_lane_shift,$(HANDOFF_SELFTEST)/shift_views.log,shift); \
                              $(PYTHON) $(HANDOFF_SCRIPTS)/judge_readback.py --log $(HANDOFF_SELFTEST)/shift_views.log \
                                --report $(HANDOFF_SELFTEST)/lost-scan-arcs.txt

# The top on the fast shift view without those arcs, against flat timing
HANDOFF_CASE_scan-in-untimed = $(PYTHON) scripts/checks/scan_in_paths.py $(CHECK_FLAT_DESIGN) $(CHECK_SHIFT) $(CHECK_FF) \
                                 --view-lib ff $(HANDOFF_BAD)/rdp_lane_shift_fast.lib --clocks $(CHECK_CLOCKS) \
                                 --jobs $(CHECK_THREADS) --out $(HANDOFF_SELFTEST)/scan_in

# An empty SPEF among the views
HANDOFF_CASE_empty-spef = $(PYTHON) $(HANDOFF_SCRIPTS)/judge_readback.py $(foreach view,$(HANDOFF_BAD_LANE),--view $(view)) \
                            --log $(HANDOFF_READ)/views_rdp_lane.log --report $(HANDOFF_SELFTEST)/empty-spef.txt

# lane_clk0 120 ps later at every pin, over its insertion limit
HANDOFF_CASE_late-lane-clock = $(PYTHON) scripts/checks/clock_report.py --session $(HANDOFF_BAD)/lane_ss $(CLOCK_LIMITS) \
                                 $(GRAY_LIMITS) --label core-lane-gray --out $(HANDOFF_BAD)/report; \
                               $(PYTHON) $(HANDOFF_SCRIPTS)/clock_handoff.py --base $(HANDOFF_BAD)/report/clock_report.txt \
                                 --base-label core-lane-gray --func ss $(HANDOFF_CLOCKS)/func_ss/func_ss \
                                 --func ff $(HANDOFF_CLOCKS)/func_ff/func_ff --shift $(HANDOFF_CLOCKS)/shift_ss/shift_ss \
                                 --csr-limits 590:100 --out $(HANDOFF_SELFTEST)/late-lane-clock.txt

# csr_clk 60 ps later at every pin at SS
HANDOFF_CASE_late-csr = $(PYTHON) $(HANDOFF_SCRIPTS)/clock_handoff.py --base $(HANDOFF_CLOCKS)/report/clock_report.txt \
                          --base-label core-lane-gray --func ss $(HANDOFF_BAD)/func_ss \
                          --func ff $(HANDOFF_CLOCKS)/func_ff/func_ff --shift $(HANDOFF_CLOCKS)/shift_ss/shift_ss \
                          --csr-limits 590:100 --out $(HANDOFF_SELFTEST)/late-csr.txt

# Functional constraints with the shift mode's references, which lack the
# functional clocks
HANDOFF_CASE_unresolved-reference = $(PYTHON) $(HANDOFF_SCRIPTS)/standalone_sdc.py --sdc constraints/rdp_lane.func.sdc \
                                      --references $(HANDOFF_WORK)/$(HANDOFF_CASE_SHIFT).references --level rdp_lane \
                                      --mode func --corner slow --period $(HANDOFF_CASE_GRADE) \
                                      --out $(HANDOFF_SELFTEST)/unresolved.sdc

# The partition's FF functional constraints read at SS. On sign-off's
# parasitics the shift mode takes one reference register at every corner,
# so its files of two corners would not tell.
HANDOFF_CASE_wrong-corner = $(call handoff_check_sdc,$(HANDOFF_CASE_FUNC),$(HANDOFF_LANE)/$(HANDOFF_CASE_FAST).sdc,\
                              $(HANDOFF_SELFTEST)); cat $(HANDOFF_SELFTEST)/references_$(HANDOFF_CASE_FUNC).log; \
                            ! grep -q "FAIL" $(HANDOFF_SELFTEST)/references_$(HANDOFF_CASE_FUNC).log

# The scan_clk input budgets of the SS shift constraints 5 ps later
HANDOFF_CASE_moved-reference = $(call handoff_check_sdc,$(HANDOFF_CASE_SHIFT),$(HANDOFF_BAD)/$(HANDOFF_CASE_SHIFT).sdc,\
                                 $(HANDOFF_SELFTEST)); cat $(HANDOFF_SELFTEST)/references_$(HANDOFF_CASE_SHIFT).log; \
                               ! grep -q "FAIL" $(HANDOFF_SELFTEST)/references_$(HANDOFF_CASE_SHIFT).log

# Sign-off's run with core_clk 2 ps later at every register of the partition
HANDOFF_CASE_late-signoff-run = $(PYTHON) $(HANDOFF_SCRIPTS)/check_references.py \
                                  --signoff $(HANDOFF_WORK)/$(HANDOFF_CASE_FUNC).references \
                                  --handoff $(HANDOFF_READ)/$(HANDOFF_CASE_FUNC).references --name $(HANDOFF_CASE_FUNC).sdc \
                                  --signoff-run $(HANDOFF_BAD)/signoff_func_SS.tsv

# The top's functional mean of core_clk at SS 12 ps later than the hand-off
# gives, past the 10 ps allowed from release 1.2's
HANDOFF_CASE_late-tree = $(PYTHON) $(HANDOFF_SCRIPTS)/check_references.py --signoff $(HANDOFF_BAD)/$(HANDOFF_CASE_TOP).references \
                           --handoff $(HANDOFF_READ)/$(HANDOFF_CASE_TOP).references --name $(HANDOFF_CASE_TOP).sdc \
                           $(call case_baseline,$(HANDOFF_CASE_TOP))

# The top's run without the paths that end at u_lane3/phy_vld at FF
HANDOFF_CASE_block-pin-untimed = $(PYTHON) $(HANDOFF_SCRIPTS)/check_block_pins.py --top $(HANDOFF_BAD)/top_run \
                                   --block $(lane_signoff_run) --out $(HANDOFF_SELFTEST)/block-pin-untimed.txt

# One register clock pin that scan_clk does not reach
HANDOFF_CASE_scan-unreached = $(PYTHON) $(HANDOFF_SCRIPTS)/clock_handoff.py --base $(HANDOFF_CLOCKS)/report/clock_report.txt \
                                --base-label core-lane-gray --func ss $(HANDOFF_CLOCKS)/func_ss/func_ss \
                                --func ff $(HANDOFF_CLOCKS)/func_ff/func_ff --shift $(HANDOFF_BAD)/shift_ss \
                                --csr-limits 590:100 --out $(HANDOFF_SELFTEST)/scan-unreached.txt

handoff-selftest: $(LANE_HANDOFF) $(HANDOFF_WORK)/$(HANDOFF_CASE_SHIFT).references $(HANDOFF_WORK)/$(HANDOFF_CASE_FUNC).references \
                  $(HANDOFF_WORK)/$(HANDOFF_CASE_TOP).references \
                  $(HANDOFF_WORK)/readback.ok $(HANDOFF_WORK)/clocks.ok $(CHECK_LEVEL_FILES)
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_BAD)/func_ss $(HANDOFF_BAD)/shift_ss $(HANDOFF_BAD)/lane_ss
	@cp $(LANE_HANDOFF_FUNC) $(LANE_SHIFT_LIBS) $(HANDOFF_LANE)/rdp_lane.v $(HANDOFF_BAD)/
	@for corner in typical fast; do \
	  awk '/^    pin\("scan_in\[3\]"\)/ { pin = 1 } pin && /^    }/ { pin = 0 } \
	    pin && /^ *timing\(\)/ { skip = 1; depth = 0 } \
	    skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	    $(HANDOFF_LANE)/rdp_lane_shift_$$corner.lib > $(HANDOFF_BAD)/rdp_lane_shift_$$corner.lib; \
	done
	@{ cat $(HANDOFF_LANE)/$(HANDOFF_CASE_FUNC).sdc; \
	   echo "set_input_delay -clock core_clk -max 100 [get_ports cfg_missing]"; } > $(HANDOFF_BAD)/$(HANDOFF_CASE_FUNC).sdc
	@awk '/^set_input_delay .*[$$]scan_outside -(max|min) / { for (field = 1; field < NF; field++) \
	   if ($$field ~ /^-(max|min)$$/) { $$(field + 1) += 5; break } } { print }' \
	  $(HANDOFF_LANE)/$(HANDOFF_CASE_SHIFT).sdc > $(HANDOFF_BAD)/$(HANDOFF_CASE_SHIFT).sdc
	@head -c 300000 $(HANDOFF_LANE)/rdp_lane_typical.lib > $(HANDOFF_BAD)/rdp_lane_typical.lib
	@: > $(HANDOFF_BAD)/rdp_lane_fast.spef
	@awk -F, -v OFS=, '$$1 == "csr_clk" { $$4 += 60; $$5 += 60 } { print }' \
	  $(HANDOFF_CLOCKS)/func_ss/func_ss/clock_pins.csv > $(HANDOFF_BAD)/func_ss/clock_pins.csv
	@awk -F, -v OFS=, '$$1 == "lane_clk0" { $$4 += 120; $$5 += 120 } { print }' \
	  $(HANDOFF_CLOCKS)/func_ss/func_ss/clock_pins.csv > $(HANDOFF_BAD)/lane_ss/clock_pins.csv
	@cp $(HANDOFF_CLOCKS)/func_ss/func_ss/gray_bits.csv $(HANDOFF_BAD)/lane_ss/
	@awk -F, '$$1 == "scan_clk" && !dropped { dropped = 1; next } { print }' \
	  $(HANDOFF_CLOCKS)/shift_ss/shift_ss/clock_pins.csv > $(HANDOFF_BAD)/shift_ss/clock_pins.csv
	@awk -F'\t' -v OFS='\t' '$$1 == "sink" && $$2 == "core_clk" { $$4 += 0.002 } { print }' \
	  $(call case_facts,$(HANDOFF_CASE_FUNC)) > $(HANDOFF_BAD)/signoff_func_SS.tsv
	@awk -F'\t' -v OFS='\t' '$$1 == "core_clk" { $$4 += 12 } { print }' \
	  $(HANDOFF_WORK)/$(HANDOFF_CASE_TOP).references > $(HANDOFF_BAD)/$(HANDOFF_CASE_TOP).references
	@cp $(HANDOFF_WORK)/$(HANDOFF_CASE_TOP).references.sdc $(HANDOFF_BAD)/
	@mkdir -p $(HANDOFF_BAD)/top_run && cp -rs $(abspath $(top_signoff_run))/timing $(HANDOFF_BAD)/top_run/
	@rm $(HANDOFF_BAD)/top_run/timing/func/FF/sta.tsv
	@awk -F'\t' '!($$1 == "slack" && $$6 == "u_lane3/phy_vld")' $(top_signoff_run)/timing/func/FF/sta.tsv \
	  > $(HANDOFF_BAD)/top_run/timing/func/FF/sta.tsv
	$(call handoff_expect_failure,missing-port,port .cfg_missing. not found)
	$(call handoff_expect_failure,cut-liberty,rdp_lane_typical\.lib)
	$(call handoff_expect_failure,lost-scan-arcs,typical view lacks scan arcs at scan_in.3. .setup$(comma) hold.)
	$(call handoff_expect_failure,scan-in-untimed,times no path from scan_in.3.)
	$(call handoff_expect_failure,empty-spef,rdp_lane_fast\.spef +0 +FAIL empty)
	$(call handoff_expect_failure,unresolved-reference,no reference pin for core_clk)
	$(call handoff_expect_failure,wrong-corner,^check_references: FAIL .*lane_clk: sign-off)
	$(call handoff_expect_failure,moved-reference,^check_references: FAIL .*scan_clk: sign-off)
	$(call handoff_expect_failure,late-lane-clock,^lane_clk0 +[0-9].* FAIL)
	$(call handoff_expect_failure,late-csr,^ +csr_clk .*FAIL)
	$(call handoff_expect_failure,scan-unreached,^scan_clk .* 1  FAIL)
	$(call handoff_expect_failure,late-signoff-run,^check_references: FAIL .*core_clk: mean arrival)
	$(call handoff_expect_failure,late-tree,^check_references: FAIL .*core_clk: mean arrival .* release 1.2 .R76.)
	$(call handoff_expect_failure,block-pin-untimed,FAIL func FF: u_lane3/phy_vld has no max or min path)
