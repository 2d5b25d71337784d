# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of vostok-rdp
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
OPENROAD  ?= $(shell command -v openroad)

include tools/tools.mk

# ============================================================================
# Grade
# ============================================================================

# One layout of each level is closed at the 1.1 GHz grade's period and
# signed off at both grades. The constraints read the period from here.
LAYOUT_PERIOD_PS = 909
GRADE_PERIODS    = 1000 909
export CORE_PERIOD_PS ?= $(LAYOUT_PERIOD_PS)

# ============================================================================
# Stage stamps
# ============================================================================

.PHONY: FORCE
FORCE:

# Writes the hash of the listed files into a stamp, and only when it changes,
# so a stage reruns on a change of content and not of date. The files named
# last are the saved results that the change makes stale.
# $(call content_stamp,STAMP,INPUTS,STALE)
define content_stamp
	@mkdir -p $(dir $(1))
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$hash" ]; then \
	  echo "$$hash" > $(1); rm -f $(3); echo "$(notdir $(1)): changed"; fi
endef

# Puts a file in place only when its content differs
# $(call install_if_changed,FROM,TO,STALE)
define install_if_changed
	@mkdir -p $(dir $(2))
	@if ! cmp -s $(1) $(2); then cp $(1) $(2); rm -f $(3); echo "$(notdir $(2)): new"; fi
endef

# ============================================================================
# Sources
# ============================================================================

# The partition reads its own sources alone, so that an edit of the top
# leaves its layout as it is
LANE_RTL = $(addprefix rtl/,rdp_lane.sv rdp_lane_config.sv rdp_lane_reset.sv rdp_lane_frame.sv \
             rdp_symbol_shift.sv rdp_decode_11b7s.sv rdp_group_select.sv rdp_fifo_write.sv \
             rdp_fifo_read.sv rdp_read_stage.sv rdp_crc_check.sv rdp_sram_2clk_64x64.sv \
             rdp_sync.sv rdp_clock_mux.sv rdp_clock_gate.sv)
TOP_RTL  = $(sort $(wildcard rtl/*.sv))

# ============================================================================
# Flow: rdp_lane partition
# ============================================================================

LANE_CONFIG  = flow/rdp_lane/config.mk
LANE_BUILD   = build/flow/rdp_lane
LANE_SYNTH   = $(LANE_BUILD)/synth
LANE_RESULTS = $(LANE_BUILD)/results/asap7/rdp_lane/base
LANE_STAMPS  = $(LANE_BUILD)/stamps
LANE_SDC     = constraints/rdp_lane.func.sdc

# Synthesis settings; FRAME_WINDOW can be overridden for a size measurement
LANE_PARAMETERS ?=
LANE_SYNTH_ENV = SYNTH_MACRO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
                 SYNTH_LEAK_PRICE=0.04 SYNTH_EFFORT=medium SYNTH_BLACKBOXES= \
                 SYNTH_PARAMETERS="$(LANE_PARAMETERS)" CORE_PERIOD_PS=$(CORE_PERIOD_PS)

LANE_FLOORPLAN_INPUTS = $(LANE_CONFIG) flow/platform.mk tools/estimate_rules.tcl $(LANE_BUILD)/outline.mk \
                        flow/rdp_lane/pins.tcl flow/rdp_lane/macros.tcl \
                        flow/rdp_lane/pdn.tcl flow/rdp_lane/pdn_vias.tcl flow/scan_swap.tcl
LANE_PLACE_INPUTS     = flow/rdp_lane/clock_mux.tcl flow/scan_stitch.tcl tools/scan_en_tree.tcl flow/repair_place.tcl

.PHONY: synth-rdp_lane place-rdp_lane

synth-rdp_lane: $(LANE_SYNTH)/rdp_lane.v

$(LANE_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$@,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl <(echo '$(LANE_SYNTH_ENV)'),$(LANE_SYNTH)/rdp_lane.v)

$(LANE_SYNTH)/rdp_lane.v: $(LANE_STAMPS)/synth.sha
	$(call tool_synthesize,rdp_lane,$(LANE_SDC),$(LANE_RTL),$(LANE_SYNTH),$(LANE_SYNTH_ENV))

# The partition keeps release 1.2's outline, 120.960 x 50.760 um, which the
# top's row and pins are built on
LANE_CORE_SIZE = 119.232 48.600

$(LANE_BUILD)/outline.mk: $(LANE_SYNTH)/rdp_lane.v scripts/flow_outline.py
	$(PYTHON) scripts/flow_outline.py -o $@ partition --cells $(LANE_SYNTH)/cells.txt \
	  --cell-lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --core-size $(LANE_CORE_SIZE)

# The netlist and its constraints enter the flow's results only when they
# change, and a new one makes every saved stage stale.
$(LANE_STAMPS)/netlist: $(LANE_SYNTH)/rdp_lane.v $(LANE_SDC)
	$(call install_if_changed,$(LANE_SYNTH)/rdp_lane.v,$(LANE_RESULTS)/1_2_yosys.v,$(LANE_RESULTS)/[123]_*.odb)
	$(call install_if_changed,$(LANE_SDC),$(LANE_RESULTS)/1_2_yosys.sdc,$(LANE_RESULTS)/[123]_*.odb)
	@touch $@

$(LANE_STAMPS)/floorplan.sha: $(LANE_STAMPS)/netlist $(LANE_BUILD)/outline.mk FORCE
	$(call content_stamp,$@,$(LANE_FLOORPLAN_INPUTS) <(echo 'CORE_PERIOD_PS=$(CORE_PERIOD_PS)'),$(LANE_RESULTS)/[23]_*.odb)

$(LANE_STAMPS)/place.sha: $(LANE_STAMPS)/floorplan.sha FORCE
	$(call content_stamp,$@,$(LANE_PLACE_INPUTS),$(LANE_RESULTS)/3_*.odb)

lane_layout = $(call tool_layout,$(LANE_CONFIG),$(LANE_BUILD),$(LANE_RESULTS),$(1),$(2))

# A picture session can end normally with no image written (run R62), so
# each picture is removed before its session and must exist after it
# $(call picture_written,IMAGE,LOG)
picture_written = test -s $(1) || { tail -5 $(2); echo "$(1): no image written"; false; }

# The layout tool's run of a script of ours on a saved stage
# $(call lane_script,SCRIPT,STAGE,ENV)
lane_script = $(call lane_layout,run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))_$(2),\
                LEVEL_BUILD=$(abspath $(LANE_BUILD)) SDC=$(abspath $(LANE_SDC)) STAGE=$(2) $(3))

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.sha FORCE
	$(call lane_layout,place)

place-rdp_lane: $(LANE_RESULTS)/3_place.odb
	$(call lane_script,flow/report_place.tcl,3_place) > $(LANE_BUILD)/report_place.log
	@rm -f $(LANE_BUILD)/place/rdp_lane.png
	$(call lane_script,flow/picture.tcl,3_place,PICTURE_RESOLUTION=0.08) OPENROAD_EXE=$(OPENROAD) > $(LANE_BUILD)/picture.log
	@$(call picture_written,$(LANE_BUILD)/place/rdp_lane.png,$(LANE_BUILD)/picture.log)
	@cat $(LANE_BUILD)/place/summary.txt

# Clock trees, global route, detailed route, fill and GDS. Each stage keeps
# its database, and a change of its settings or hooks makes it and the
# stages behind it stale.
LANE_CTS_INPUTS   = flow/rdp_lane/cts.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/timing_modes.tcl \
                    constraints/rdp_lane.shift.sdc constraints/rdp_lane.shift_scan_late.sdc \
                    constraints/rdp_lane.shift_core_late.sdc
LANE_ROUTE_INPUTS = flow/rdp_lane/route.mk flow/grt_prepare.tcl

$(LANE_STAMPS)/cts.sha: $(LANE_STAMPS)/place.sha FORCE
	$(call content_stamp,$@,$(LANE_CTS_INPUTS),$(LANE_RESULTS)/4_*.odb)

$(LANE_STAMPS)/route.sha: $(LANE_STAMPS)/cts.sha FORCE
	$(call content_stamp,$@,$(LANE_ROUTE_INPUTS),$(LANE_RESULTS)/[56]_*.odb)

# $(call lane_report,STAGE,PARASITICS,FOLDER)
lane_report = $(call lane_script,flow/report_timing.tcl,$(1),PARASITICS=$(2) REPORT_DIR=$(abspath $(LANE_BUILD))/$(3)) \
                > $(LANE_BUILD)/report_$(3).log

.PHONY: cts-rdp_lane groute-rdp_lane route-rdp_lane

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.sha $(LANE_RESULTS)/3_place.odb FORCE
	$(call lane_layout,cts)

cts-rdp_lane: $(LANE_RESULTS)/4_cts.odb
	$(call lane_report,4_cts,placement,cts)
	@cat $(LANE_BUILD)/cts/summary.txt

# Global routing is judged before the long detailed route
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_STAMPS)/route.sha $(LANE_RESULTS)/4_cts.odb FORCE
	$(call lane_layout,$(abspath $(LANE_RESULTS))/5_1_grt.odb)

groute-rdp_lane: $(LANE_RESULTS)/5_1_grt.odb
	$(call lane_report,5_1_grt,global_routing,groute)
	@cat $(LANE_BUILD)/groute/summary.txt
	@grep -A3 "^Total" $(LANE_BUILD)/logs/asap7/rdp_lane/base/5_1_grt.log | tail -4

# The final database as DEF, its netlist and the GDS. The flow merges the
# GDS again on every call, with a new date inside, and the top's sign-off
# takes only a partition GDS that the partition's own run judged, so the
# flow is called only when the routing before it has changed.
LANE_FINAL = $(LANE_RESULTS)/6_final

$(LANE_FINAL).gds: $(LANE_STAMPS)/route.sha $(LANE_RESULTS)/5_1_grt.odb
	$(call lane_layout,finish)

route-rdp_lane: $(LANE_FINAL).gds
	$(call lane_report,6_final,extracted,route)
	@rm -f $(LANE_BUILD)/route/rdp_lane.png
	$(call lane_script,flow/picture.tcl,6_final,PICTURE_DEF=$(abspath $(LANE_FINAL)).def \
	  PICTURE_FILE=$(abspath $(LANE_BUILD))/route/rdp_lane.png PICTURE_RESOLUTION=0.08) \
	  OPENROAD_EXE=$(OPENROAD) > $(LANE_BUILD)/route/picture.log
	@$(call picture_written,$(LANE_BUILD)/route/rdp_lane.png,$(LANE_BUILD)/route/picture.log)
	@cat $(LANE_BUILD)/route/summary.txt
	@grep -h "violations" $(LANE_BUILD)/logs/asap7/rdp_lane/base/5_2_route.log | tail -1

# The partition as the top sees it: an abstract, and a timing view per
# corner (typical too, for sign-off's power), each written in a session of
# its own from constraints without drivers, which the top's cells replace.
# views-rdp_lane takes the routed database, views-rdp_lane-placed the placed
# one, for a top that starts before the partition is routed.
LANE_VIEWS        = $(LANE_BUILD)/views
LANE_PLACED_VIEWS = $(LANE_BUILD)/views_placed

# $(call lane_views,STAGE,PARASITICS,FOLDER)
define lane_views
	@mkdir -p $(3)
	grep -v "^set_driving_cell" $(LANE_SDC) > $(3)/rdp_lane.views.sdc
	$(call lane_view,$(1),$(2),$(3),fast)
	$(call lane_view,$(1),$(2),$(3),typical)
	$(call lane_view,$(1),$(2),$(3),slow)
endef
lane_view = $(call lane_script,flow/write_views.tcl,$(1),VIEW_CORNER=$(4) VIEW_DIR=$(abspath $(3)) \
              VIEW_SDC=$(abspath $(3))/rdp_lane.views.sdc PARASITICS=$(2)) > $(3)/$(4).log

# The top's sign-off times both modes by one view a corner, so it reads the
# routed partition's functional and shift-mode views of each corner merged
# into one cell, each arc under test_mode at the value of its mode. Their
# rule stands in handoff.mk beside the shift-mode views. The top's layout
# reads the functional views alone.
LANE_FUNC_SHIFT_VIEWS = $(foreach corner,slow typical fast,$(LANE_VIEWS)/rdp_lane_func_shift_$(corner).lib)

.PHONY: views-rdp_lane views-rdp_lane-placed views-rdp_lane-func-shift
views-rdp_lane: $(LANE_VIEWS)/rdp_lane.lef $(LANE_FUNC_SHIFT_VIEWS)
views-rdp_lane-placed: $(LANE_PLACED_VIEWS)/rdp_lane.lef
views-rdp_lane-func-shift: $(LANE_FUNC_SHIFT_VIEWS)

$(LANE_VIEWS)/rdp_lane.lef: $(LANE_FINAL).gds $(LANE_SDC) flow/write_views.tcl
	$(call lane_views,6_final,extracted,$(LANE_VIEWS))

$(LANE_PLACED_VIEWS)/rdp_lane.lef: $(LANE_RESULTS)/3_place.odb $(LANE_SDC) flow/write_views.tcl
	$(call lane_views,3_place,placement,$(LANE_PLACED_VIEWS))

# Sign-off of the routed partition. It reads the final DEF, GDS and the
# synthesized netlist, takes about ten minutes and much memory, and runs
# alone. Each grade's run gets its period in the environment as well as in
# its modes' variables, since sign-off's power step reads the constraints
# without the modes' variables.
SIGNOFF ?= signoff

# $(call signoff_run,CONFIGURATION,PERIOD_PS,FOLDER)
signoff_run = CORE_PERIOD_PS=$(2) $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(3)

.PHONY: signoff-rdp_lane signoff-rdp_lane_1g1
signoff-rdp_lane: $(LANE_FINAL).gds
	$(call signoff_run,rdp_lane,1000,build/signoff_lane)

signoff-rdp_lane_1g1: $(LANE_FINAL).gds
	$(call signoff_run,rdp_lane_1g1,909,build/signoff_lane_1g1)

# ============================================================================
# Flow: vostok_rdp top
# ============================================================================

TOP_CONFIG  = flow/vostok_rdp/config.mk
TOP_BUILD   = build/flow/vostok_rdp
TOP_SYNTH   = $(TOP_BUILD)/synth
TOP_RESULTS = $(TOP_BUILD)/results/asap7/vostok_rdp/base
TOP_STAMPS  = $(TOP_BUILD)/stamps
TOP_SDC     = constraints/vostok_rdp.func.sdc

# The partition is a black box here and a placed abstract in the layout
TOP_SYNTH_ENV = SYNTH_MACRO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                SYNTH_LEAK_PRICE=0.04 SYNTH_EFFORT=medium SYNTH_BLACKBOXES=rdp_lane SYNTH_PARAMETERS= \
                CORE_PERIOD_PS=$(CORE_PERIOD_PS)

# The partition's views enter as copies, so that a top run never starts a
# partition run. They come from the routed partition, or with
# TOP_BLOCK_VIEWS=$(LANE_PLACED_VIEWS) from the placed one. A new abstract
# restarts the top from its floorplan, new timing views from its placement
# and a new GDS from the merge.
TOP_BLOCK_VIEWS ?= $(LANE_VIEWS)
TOP_BLOCK_GDS   ?= $(LANE_FINAL).gds

# The routed partition's timing views hold both modes, so that the top's
# repair sees the hold of the partitions' chain inputs in shift mode, which
# the functional views lack. The placed partition has functional views only.
TOP_BLOCK_LIB_STEM ?= $(if $(filter $(LANE_VIEWS),$(TOP_BLOCK_VIEWS)),rdp_lane_func_shift,rdp_lane)
TOP_BLOCKS       = $(TOP_BUILD)/blocks
TOP_BLOCK_LEF    = $(TOP_BLOCKS)/rdp_lane.lef
TOP_BLOCK_LIBS   = $(TOP_BLOCKS)/rdp_lane_slow.lib $(TOP_BLOCKS)/rdp_lane_fast.lib

TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) flow/platform.mk tools/estimate_rules.tcl tools/top_layout.mk $(TOP_BUILD)/outline.mk \
                       flow/vostok_rdp/floorplan.tcl flow/vostok_rdp/macros.tcl \
                       flow/vostok_rdp/pdn.tcl flow/scan_swap.tcl $(TOP_BLOCK_LEF)
TOP_PLACE_INPUTS     = flow/vostok_rdp/regions.tcl flow/vostok_rdp/repair_cells.tcl tools/repair_aim.tcl flow/scan_stitch.tcl tools/scan_en_tree.tcl flow/repair_place.tcl \
                       $(TOP_BLOCK_LIBS)
TOP_CTS_INPUTS       = flow/vostok_rdp/cts.mk flow/vostok_rdp/clock_trunk.tcl flow/vostok_rdp/cts_finish.tcl \
                       flow/cts_prepare.tcl flow/cts_repair.tcl flow/timing_modes.tcl constraints/vostok_rdp.shift.sdc \
                       constraints/vostok_rdp.shift_scan_margin.sdc constraints/vostok_rdp.func_hold_margin.sdc \
                       tools/estimate_rules.tcl tools/repair_aim.tcl
TOP_ROUTE_INPUTS     = flow/vostok_rdp/route.mk flow/vostok_rdp/global_route.tcl tools/repair_aim.tcl flow/grt_prepare.tcl tools/clock_trunk_layers.tcl \
                       flow/vostok_rdp/final_report.tcl
TOP_ECO_INPUTS       = flow/vostok_rdp/eco.mk flow/vostok_rdp/clock_eco.tcl

.PHONY: synth-vostok_rdp place-vostok_rdp cts-vostok_rdp groute-vostok_rdp route-vostok_rdp signoff-vostok_rdp

synth-vostok_rdp: $(TOP_SYNTH)/vostok_rdp.v

$(TOP_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl <(echo '$(TOP_SYNTH_ENV)'),$(TOP_SYNTH)/vostok_rdp.v)

$(TOP_SYNTH)/vostok_rdp.v: $(TOP_STAMPS)/synth.sha
	$(call tool_synthesize,vostok_rdp,$(TOP_SDC),$(TOP_RTL),$(TOP_SYNTH),$(TOP_SYNTH_ENV))

$(TOP_STAMPS)/blocks: FORCE
	@for view in $(TOP_BLOCK_VIEWS)/rdp_lane.lef $(TOP_BLOCK_VIEWS)/$(TOP_BLOCK_LIB_STEM)_slow.lib \
	    $(TOP_BLOCK_VIEWS)/$(TOP_BLOCK_LIB_STEM)_fast.lib; do \
	  test -f $$view || { echo "$$view is missing: make views-rdp_lane or views-rdp_lane-placed first"; exit 1; }; done
	$(call install_if_changed,$(TOP_BLOCK_VIEWS)/rdp_lane.lef,$(TOP_BLOCK_LEF))
	$(call install_if_changed,$(TOP_BLOCK_VIEWS)/$(TOP_BLOCK_LIB_STEM)_slow.lib,$(TOP_BLOCKS)/rdp_lane_slow.lib)
	$(call install_if_changed,$(TOP_BLOCK_VIEWS)/$(TOP_BLOCK_LIB_STEM)_fast.lib,$(TOP_BLOCKS)/rdp_lane_fast.lib)
	@if [ -f $(TOP_BLOCK_GDS) ]; then cmp -s $(TOP_BLOCK_GDS) $(TOP_BLOCKS)/rdp_lane.gds || \
	  { cp $(TOP_BLOCK_GDS) $(TOP_BLOCKS)/rdp_lane.gds; rm -f $(TOP_RESULTS)/6_*.gds; echo "rdp_lane.gds: new"; }; fi
	@touch $@

$(TOP_BUILD)/outline.mk: $(TOP_STAMPS)/blocks scripts/flow_outline.py
	$(PYTHON) scripts/flow_outline.py -o $@ top --block-lef $(TOP_BLOCK_LEF) \
	  --buffer-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

$(TOP_STAMPS)/netlist: $(TOP_SYNTH)/vostok_rdp.v $(TOP_SDC)
	$(call install_if_changed,$(TOP_SYNTH)/vostok_rdp.v,$(TOP_RESULTS)/1_2_yosys.v,$(TOP_RESULTS)/[123456]_*.odb $(TOP_RESULTS)/[56]_*)
	$(call install_if_changed,$(TOP_SDC),$(TOP_RESULTS)/1_2_yosys.sdc,$(TOP_RESULTS)/[123456]_*.odb $(TOP_RESULTS)/[56]_*)
	@touch $@

$(TOP_STAMPS)/floorplan.sha: $(TOP_STAMPS)/netlist $(TOP_BUILD)/outline.mk FORCE
	$(call content_stamp,$@,$(TOP_FLOORPLAN_INPUTS) <(echo 'CORE_PERIOD_PS=$(CORE_PERIOD_PS)'),$(TOP_RESULTS)/[23456]_*)

$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/floorplan.sha FORCE
	$(call content_stamp,$@,$(TOP_PLACE_INPUTS),$(TOP_RESULTS)/[3456]_*)

$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/place.sha FORCE
	$(call content_stamp,$@,$(TOP_CTS_INPUTS),$(TOP_RESULTS)/[456]_*)

$(TOP_STAMPS)/route.sha: $(TOP_STAMPS)/cts.sha FORCE
	$(call content_stamp,$@,$(TOP_ROUTE_INPUTS),$(TOP_RESULTS)/[56]_*)

# The ECO behind detailed routing is its own stage, so a change to it keeps
# the detailed route
$(TOP_STAMPS)/eco.sha: $(TOP_STAMPS)/route.sha FORCE
	$(call content_stamp,$@,$(TOP_ECO_INPUTS),$(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_*)

top_layout = $(call tool_layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_RESULTS),$(1),$(2))
top_script = $(call top_layout,run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))_$(2),\
               LEVEL_BUILD=$(abspath $(TOP_BUILD)) SDC=$(abspath $(TOP_SDC)) STAGE=$(2) $(3))

# $(call top_report,STAGE,PARASITICS,FOLDER)
top_report = $(call top_script,flow/report_timing.tcl,$(1),PARASITICS=$(2) REPORT_DIR=$(abspath $(TOP_BUILD))/$(3)) \
               > $(TOP_BUILD)/report_$(3).log

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha FORCE
	$(call top_layout,place)

place-vostok_rdp: $(TOP_RESULTS)/3_place.odb
	$(call top_script,flow/report_place.tcl,3_place) > $(TOP_BUILD)/report_place.log
	@rm -f $(TOP_BUILD)/place/vostok_rdp.png
	$(call top_script,flow/picture.tcl,3_place,PICTURE_RESOLUTION=0.2) OPENROAD_EXE=$(OPENROAD) > $(TOP_BUILD)/picture.log
	@$(call picture_written,$(TOP_BUILD)/place/vostok_rdp.png,$(TOP_BUILD)/picture.log)
	@cat $(TOP_BUILD)/place/summary.txt

# Core trunk and taps, leaf trees, then repair of both modes
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_layout,cts)

cts-vostok_rdp: $(TOP_RESULTS)/4_cts.odb
	$(call top_report,4_cts,placement,cts)
	@cat $(TOP_BUILD)/cts/summary.txt

# Global routing is judged before the long detailed route
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/route.sha $(TOP_RESULTS)/4_cts.odb FORCE
	$(call top_layout,$(abspath $(TOP_RESULTS))/5_1_grt.odb)

groute-vostok_rdp: $(TOP_RESULTS)/5_1_grt.odb
	$(call top_report,5_1_grt,global_routing,groute)
	@cat $(TOP_BUILD)/groute/summary.txt
	@grep -A3 "^Total" $(TOP_BUILD)/logs/asap7/vostok_rdp/base/5_1_grt.log | tail -4

# The final database as DEF, its netlist and SPEF, and the GDS with the
# partitions' layout merged
TOP_FINAL = $(TOP_RESULTS)/6_final

$(TOP_FINAL).gds: $(TOP_STAMPS)/route.sha $(TOP_STAMPS)/eco.sha $(TOP_RESULTS)/5_1_grt.odb
	$(call top_layout,finish)

route-vostok_rdp: $(TOP_FINAL).gds
	$(call top_report,6_final,extracted,route)
	@rm -f $(TOP_BUILD)/route/vostok_rdp.png
	$(call top_script,flow/picture.tcl,6_final,PICTURE_DEF=$(abspath $(TOP_FINAL)).def \
	  PICTURE_FILE=$(abspath $(TOP_BUILD))/route/vostok_rdp.png PICTURE_RESOLUTION=0.2) \
	  OPENROAD_EXE=$(OPENROAD) > $(TOP_BUILD)/route/picture.log
	@$(call picture_written,$(TOP_BUILD)/route/vostok_rdp.png,$(TOP_BUILD)/route/picture.log)
	@cat $(TOP_BUILD)/route/summary.txt
	@grep -h "violations" $(TOP_BUILD)/logs/asap7/vostok_rdp/base/5_2_route.log | tail -1

# Sign-off feeds the top from the bump list that its generator writes from
# the outline and the grid's M9 straps, committed beside the settings. A
# list that no longer matches the outline fails here, before the run.
TOP_BUMPS = signoff/vostok_rdp.bumps.toml
TOP_M9_STRAPS = --strap-width 2.0 --strap-spacing 1.0 --strap-pitch 6.25 --strap-offset 5.17

.PHONY: check-bumps
check-bumps: $(TOP_BUILD)/outline.mk
	@mkdir -p $(TOP_BUILD)/bumps
	$(PYTHON) scripts/power/bump_sources.py --outline $(TOP_BUILD)/outline.mk --exact-rows $(TOP_M9_STRAPS) \
	  -o $(TOP_BUILD)/bumps/vostok_rdp.bumps.toml
	@if diff -q <(grep -v "^#" $(TOP_BUMPS)) <(grep -v "^#" $(TOP_BUILD)/bumps/vostok_rdp.bumps.toml) > /dev/null; then \
	  echo "check-bumps: $(TOP_BUMPS) matches the outline"; \
	else echo "check-bumps: FAIL $(TOP_BUMPS) differs from the list for $(TOP_BUILD)/outline.mk"; exit 1; fi

# The partition's own sign-off run at the same grade must stand before the
# top's
.PHONY: signoff-vostok_rdp_1g1
signoff-vostok_rdp: route-vostok_rdp check-bumps
	$(call signoff_run,vostok_rdp,1000,build/signoff_top)

signoff-vostok_rdp_1g1: route-vostok_rdp check-bumps
	$(call signoff_run,vostok_rdp_1g1,909,build/signoff_top_1g1)

# ============================================================================
# Every level, every check
# ============================================================================

# From a clean checkout: both levels to GDS, the partition's views, the
# sign-off runs of the partition at both grades side by side, then the
# top's at both grades side by side while the project's own checks on the
# routed layouts run one after another. Each check runs even when one
# before it has failed, with its log in build/signoff; the target fails at
# the end if any did, and lists each result, with sign-off's verdict line,
# in build/signoff/summary.txt. The top's sign-off at each grade reads the
# partition's run of that grade, so the partition's come first.
# SIGNOFF_FLAGS=--record writes their figures to runs/signoff.csv; only
# SIGNOFF PASS signs a level off.
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS   = signoff-rdp_lane signoff-rdp_lane_1g1 signoff-vostok_rdp signoff-vostok_rdp_1g1
SIGNOFF_OWN    = equivalence-vostok_rdp equivalence-vostok_rdp-routed \
                 equivalence-vostok_rdp-selftest formal-readbus formal-readbus-selftest check-cfg-reset check-floorplan check-floorplan-vostok_rdp check-floorplan-vostok_rdp-selftest \
                 check-flat-timing check-worst-paths check-clocks check-slvt check-scan-shift check-scan-exceptions \
                 check-xprop check-selftests formal-mutants formal-mutants-selftest formal-cfg-hold \
                 formal-replay formal-reload-bench formal-retime formal-retime-selftest formal-reset-compare
SIGNOFF_CHECKS = $(SIGNOFF_RUNS) $(SIGNOFF_OWN)
SIGNOFF_LOGS   = build/signoff

# Each result leaves the check's log and its exit status
# $(call signoff_result,CHECK,COMMAND)
signoff_result = { $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status; }

.PHONY: signoff signoff-partitions signoff-tops signoff-own
signoff-partitions:
	@$(call signoff_result,signoff-rdp_lane,$(call signoff_run,rdp_lane,1000,build/signoff_lane)) & \
	$(call signoff_result,signoff-rdp_lane_1g1,$(call signoff_run,rdp_lane_1g1,909,build/signoff_lane_1g1)) & \
	wait

signoff-tops:
	@$(call signoff_result,signoff-vostok_rdp,$(call signoff_run,vostok_rdp,1000,build/signoff_top)) & \
	$(call signoff_result,signoff-vostok_rdp_1g1,$(call signoff_run,vostok_rdp_1g1,909,build/signoff_top_1g1)) & \
	wait

signoff-own:
	@for check in $(SIGNOFF_OWN); do \
	  $(call signoff_result,$$check,$(MAKE) --no-print-directory $$check); \
	done

signoff:
	$(MAKE) --no-print-directory route-rdp_lane views-rdp_lane
	$(MAKE) --no-print-directory route-vostok_rdp check-bumps
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary.txt $(SIGNOFF_LOGS)/*.status
	$(MAKE) --no-print-directory signoff-partitions
	$(MAKE) --no-print-directory -j 2 signoff-tops signoff-own
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$check.status 2>/dev/null)" = 0 ]; then result=ran; \
	  else result=FAILED; failed=1; fi; \
	  printf '%-28s %-7s %s\n' $$check $$result "$$(grep -h -e '^SIGNOFF ' -e '^grades: ' $(SIGNOFF_LOGS)/$$check.log | tail -1)" \
	    >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	cat $(SIGNOFF_LOGS)/summary.txt; exit $$failed

# ============================================================================
# Checks
# ============================================================================

.PHONY: ci-flow ci-equivalence check-floorplan check-floorplan-vostok_rdp check-floorplan-selftest

# The flow through global placement of the partition, then the checks that
# it must pass: constraints that match nothing, unconstrained endpoints,
# macro placement and supply connections.
ci-flow: $(LANE_STAMPS)/place.sha
	$(call lane_layout,3_3_place_gp)
	$(call lane_script,flow/ci_checks.tcl,2_floorplan,CHECKS="macros grid") > $(LANE_BUILD)/ci_checks.log
	$(call lane_script,flow/ci_checks.tcl,3_3_place_gp,CHECKS="constraints macros supplies") >> $(LANE_BUILD)/ci_checks.log
	@grep "^ci_checks:" $(LANE_BUILD)/ci_checks.log
	@! grep -q "^ci_checks: FAIL" $(LANE_BUILD)/ci_checks.log

# The netlist of the CI flow's global placement against the RTL. The scan
# outputs, tied low in the RTL, are taken off both sides.
LANE_EQ     = $(LANE_BUILD)/equivalence
LANE_EQ_LIB = $(wildcard $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

ci-equivalence: ci-flow
	@rm -rf $(LANE_EQ) && mkdir -p $(LANE_EQ)/in
	$(call lane_script,flow/write_netlist.tcl,3_3_place_gp,STAGE_SDC=2_floorplan.sdc NETLIST=$(abspath $(LANE_EQ))/placed.v) > $(LANE_EQ)/write_netlist.log
	$(PYTHON) scripts/flow_strip_ports.py $(LANE_EQ)/placed.v --top rdp_lane --port scan_out -o $(LANE_EQ)/in/net.v
	$(call tool_reference,rdp_lane,$(LANE_EQ)/in/ref.v,$(LANE_RTL),scan_out,$(LANE_EQ_LIB)) > $(LANE_EQ)/reference.log 2>&1
	cp -r $(LANE_SYNTH)/stages $(LANE_EQ)/in/stages
	$(call tool_equivalence,$(LANE_EQ),rdp_lane,$(LANE_EQ_LIB),lane_clk core_clk scan_clk)

# The top's synthesized and routed netlists against the RTL, with the
# partitions as black boxes. As above, the scan outputs are taken off both
# sides, and scan_en is held at 0.
TOP_EQ     = $(TOP_BUILD)/equivalence
TOP_EQ_LIB = $(LANE_EQ_LIB) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# $(call top_equivalence,NETLIST,STAGES,FOLDER)
define top_equivalence
	@rm -rf $(3) && mkdir -p $(3)/in
	$(PYTHON) scripts/flow_strip_ports.py $(1) --top vostok_rdp --port scan_out -o $(3)/in/net.v
	$(call tool_reference_boxes,vostok_rdp,$(3)/in/ref.v,$(TOP_RTL),scan_out,$(TOP_EQ_LIB),rdp_lane) \
	  > $(3)/reference.log 2>&1 || { tail $(3)/reference.log; exit 1; }
	cp -r $(2) $(3)/in/stages
	$(call tool_equivalence,$(3),vostok_rdp,$(TOP_EQ_LIB),core_clk csr_clk scan_clk)
endef

.PHONY: equivalence-vostok_rdp equivalence-vostok_rdp-routed equivalence-vostok_rdp-selftest equivalence-vostok_rdp-no-hold

equivalence-vostok_rdp: $(TOP_SYNTH)/vostok_rdp.v
	$(call top_equivalence,$<,$(TOP_SYNTH)/stages,$(TOP_EQ)/synth)

# The routed netlist is taken as it stands and never starts a layout run
equivalence-vostok_rdp-routed: $(TOP_SYNTH)/vostok_rdp.v
	@test -f $(TOP_FINAL).v || { echo "$(TOP_FINAL).v is missing: make route-vostok_rdp first"; exit 1; }
	$(call top_equivalence,$(TOP_FINAL).v,$(TOP_SYNTH)/stages,$(TOP_EQ)/routed)

# The top synthesized without the configuration reset hold must differ from
# the RTL
TOP_EQ_BAD     = $(TOP_EQ)/no_hold
TOP_EQ_BAD_RTL = $(filter-out rtl/rdp_cmd_pulse.sv,$(TOP_RTL)) tests/cases/cfg_reset_no_hold.sv

$(TOP_EQ_BAD)/synth/vostok_rdp.v: $(TOP_EQ_BAD_RTL) $(TOP_SDC) tools/synth.tcl
	$(call tool_synthesize,vostok_rdp,$(TOP_SDC),$(TOP_EQ_BAD_RTL),$(TOP_EQ_BAD)/synth,$(TOP_SYNTH_ENV))

equivalence-vostok_rdp-no-hold: $(TOP_EQ_BAD)/synth/vostok_rdp.v
	$(call top_equivalence,$<,$(TOP_EQ_BAD)/synth/stages,$(TOP_EQ_BAD)/proof)

equivalence-vostok_rdp-selftest: $(TOP_EQ_BAD)/synth/vostok_rdp.v
	@if $(MAKE) --no-print-directory equivalence-vostok_rdp-no-hold > $(TOP_EQ_BAD)/selftest.log 2>&1; then \
	  tail -5 $(TOP_EQ_BAD)/selftest.log; echo "equivalence-vostok_rdp-selftest: the netlist without the hold passed"; exit 1; \
	elif grep -q "$(TOOL_EQUIVALENCE_DIFFERS)" $(TOP_EQ_BAD)/selftest.log; then \
	  grep -h "$(TOOL_EQUIVALENCE_DIFFERS)" $(TOP_EQ_BAD)/selftest.log | cut -c1-160; \
	  echo "equivalence-vostok_rdp-selftest: the netlist without the hold failed as expected"; \
	else tail -5 $(TOP_EQ_BAD)/selftest.log; \
	  echo "equivalence-vostok_rdp-selftest: failed for another reason"; exit 1; fi

# The top against an earlier revision of its RTL (TOP_EQ_REVISION=COMMIT),
# for a change that moves registers between instances and so defeats the
# pairing by name. Registers are free in these proofs and are paired by
# their logic. The revision's RTL and constraints are synthesized as they
# stood, then its netlist is proved against the current one both ways
# round, and its RTL against the current netlist.
TOP_EQ_REVISION ?=
TOP_EQ_OLD       = $(TOP_EQ)/revision
TOP_EQ_OLD_RTL   = $(sort $(wildcard $(TOP_EQ_OLD)/rtl/*.sv))
TOP_EQ_OLD_SDC   = $(TOP_EQ_OLD)/constraints/vostok_rdp.func.sdc

# $(call revision_equivalence,GOLDEN,CANDIDATE,FOLDER)
define revision_equivalence
	@rm -rf $(3) && mkdir -p $(3)/in/stages
	cp $(1) $(3)/in/ref.v
	cp $(2) $(3)/in/net.v
	cp $(TOP_EQ_OLD)/ref.v.boxes $(3)/in/ref.v.boxes
	$(call tool_equivalence,$(3),vostok_rdp,$(TOP_EQ_LIB),core_clk csr_clk scan_clk)
endef

.PHONY: equivalence-vostok_rdp-revision equivalence-vostok_rdp-revision-proof equivalence-vostok_rdp-revision-selftest

equivalence-vostok_rdp-revision: $(TOP_SYNTH)/vostok_rdp.v
	@test -n "$(TOP_EQ_REVISION)" || { echo "equivalence-vostok_rdp-revision: TOP_EQ_REVISION=COMMIT is missing"; exit 1; }
	@rm -rf $(TOP_EQ_OLD) && mkdir -p $(TOP_EQ_OLD)
	git archive $(TOP_EQ_REVISION) rtl constraints | tar -x -C $(TOP_EQ_OLD)
	$(MAKE) --no-print-directory equivalence-vostok_rdp-revision-proof

# Run by the target above once the revision's files stand in TOP_EQ_OLD.
# Each netlist loses its scan outputs, and the revision's reference, written
# without them, gives the partitions' pins to every proof.
equivalence-vostok_rdp-revision-proof:
	@test -f $(TOP_EQ_OLD)/rtl/vostok_rdp.sv || { echo "$(TOP_EQ_OLD)/rtl/vostok_rdp.sv is missing"; exit 1; }
	$(call tool_synthesize,vostok_rdp,$(TOP_EQ_OLD_SDC),$(TOP_EQ_OLD_RTL),$(TOP_EQ_OLD)/synth,$(TOP_SYNTH_ENV))
	$(call tool_reference_boxes,vostok_rdp,$(TOP_EQ_OLD)/ref.v,$(TOP_EQ_OLD_RTL),scan_out,$(TOP_EQ_LIB),rdp_lane) \
	  > $(TOP_EQ_OLD)/reference.log 2>&1 || { tail $(TOP_EQ_OLD)/reference.log; exit 1; }
	$(PYTHON) scripts/flow_strip_ports.py $(TOP_EQ_OLD)/synth/vostok_rdp.v --top vostok_rdp --port scan_out \
	  -o $(TOP_EQ_OLD)/old.v
	$(PYTHON) scripts/flow_strip_ports.py $(TOP_SYNTH)/vostok_rdp.v --top vostok_rdp --port scan_out \
	  -o $(TOP_EQ_OLD)/new.v
	$(call revision_equivalence,$(TOP_EQ_OLD)/old.v,$(TOP_EQ_OLD)/new.v,$(TOP_EQ_OLD)/old_to_new)
	$(call revision_equivalence,$(TOP_EQ_OLD)/new.v,$(TOP_EQ_OLD)/old.v,$(TOP_EQ_OLD)/new_to_old)
	$(call revision_equivalence,$(TOP_EQ_OLD)/ref.v,$(TOP_EQ_OLD)/new.v,$(TOP_EQ_OLD)/rtl_to_new)

# The revision before the configuration reset hold must differ from the
# current top
TOP_EQ_REVISION_BAD = d69eaa7~

equivalence-vostok_rdp-revision-selftest:
	@mkdir -p $(TOP_EQ)
	@if $(MAKE) --no-print-directory equivalence-vostok_rdp-revision TOP_EQ_REVISION=$(TOP_EQ_REVISION_BAD) \
	    > $(TOP_EQ)/revision_selftest.log 2>&1; then \
	  tail -5 $(TOP_EQ)/revision_selftest.log; \
	  echo "equivalence-vostok_rdp-revision-selftest: the revision without the hold passed"; exit 1; \
	elif grep -q "$(TOOL_EQUIVALENCE_DIFFERS)" $(TOP_EQ)/revision_selftest.log; then \
	  grep -h "$(TOOL_EQUIVALENCE_DIFFERS)" $(TOP_EQ)/revision_selftest.log | cut -c1-160; \
	  echo "equivalence-vostok_rdp-revision-selftest: the revision without the hold failed as expected"; \
	else tail -5 $(TOP_EQ)/revision_selftest.log; \
	  echo "equivalence-vostok_rdp-revision-selftest: failed for another reason"; exit 1; fi

# Release 1.3's top RTL against release 1.2's, from every state with the
# registers paired by name, for a change that keeps every register. Both
# come from their commits, because the top after release 1.3 adds registers
# for its reset and overrun mends, which this comparison cannot pair. Registers, SRAMs,
# clock gates and partitions are cut at their pins, so each register's data
# and clock, each box input and each output is compared as logic over the
# same register outputs and box outputs. The equivalence checker takes no RTL
# as its candidate and did not pair the two tops' registers by name, so the
# open tools' solver runs the comparison.
READBUS_BUILD  = $(TOP_BUILD)/readbus
READBUS_BEFORE = 76154f9
READBUS_AFTER  = cadd6e2
READBUS_LIBS   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call readbus_compare,RTL_DIR,FOLDER)
readbus_compare = timeout 1800 yosys -q -l $(2)/readbus.log -p "tcl scripts/formal/readbus_equiv.tcl \
                    $(READBUS_BUILD)/before/rtl $(1) $(READBUS_LIBS) $(2)" > $(2)/readbus.txt 2>&1

# Each self-test copies release 1.3's RTL with one register wrong and must fail:
# r_data_q loaded in the response state, one CSR cycle late, and the east
# half's read word registered on csr_clk.
READBUS_CASES           = late registered
READBUS_FILE_late       = rdp_csr.sv
READBUS_EDIT_late       = 's/READ_LOOKUP: r_data_q <=/READ_RESPOND: r_data_q <=/'
READBUS_EXPECT_late     = model found: FAIL
READBUS_FILE_registered = vostok_rdp.sv
READBUS_EDIT_registered = 's/^  assign lane_read = lane_half\[1\] | lane_half\[0\];/  logic [31:0] east_q;\n  always_ff @(posedge csr_root_clk) east_q <= lane_half[1];\n  assign lane_read = east_q | lane_half[0];/'
READBUS_EXPECT_registered = readbus: FAIL registers or pins without a partner

.PHONY: formal-readbus formal-readbus-selftest

formal-readbus: $(READBUS_BUILD)/before/rtl/vostok_rdp.sv $(READBUS_BUILD)/after/rtl/vostok_rdp.sv
	@rm -rf $(READBUS_BUILD)/proof && mkdir -p $(READBUS_BUILD)/proof
	@$(call readbus_compare,$(READBUS_BUILD)/after/rtl,$(READBUS_BUILD)/proof) || { tail -5 $(READBUS_BUILD)/proof/readbus.txt; exit 1; }
	@grep -h "^readbus:" $(READBUS_BUILD)/proof/readbus.txt
	@grep -q "^readbus: PASS" $(READBUS_BUILD)/proof/readbus.txt
	@echo "formal-readbus: release 1.3's top ($(READBUS_AFTER)) equals release 1.2's at its ports, register for register"

formal-readbus-selftest: $(foreach case,$(READBUS_CASES),$(READBUS_BUILD)/$(case).result)
	@cat $^
	@echo "formal-readbus-selftest: every copy with a register out of place fails"

$(READBUS_BUILD)/before/rtl/vostok_rdp.sv:
	@rm -rf $(READBUS_BUILD)/before && mkdir -p $(READBUS_BUILD)/before
	git archive $(READBUS_BEFORE) rtl | tar -x -C $(READBUS_BUILD)/before

$(READBUS_BUILD)/after/rtl/vostok_rdp.sv:
	@rm -rf $(READBUS_BUILD)/after && mkdir -p $(READBUS_BUILD)/after
	git archive $(READBUS_AFTER) rtl | tar -x -C $(READBUS_BUILD)/after

$(READBUS_BUILD)/%.result: $(READBUS_BUILD)/before/rtl/vostok_rdp.sv $(READBUS_BUILD)/after/rtl/vostok_rdp.sv FORCE
	@rm -rf $@ $(READBUS_BUILD)/$* && mkdir -p $(READBUS_BUILD)/$*/rtl
	@cp $(READBUS_BUILD)/after/rtl/*.sv $(READBUS_BUILD)/$*/rtl/
	sed -i $(READBUS_EDIT_$*) $(READBUS_BUILD)/$*/rtl/$(READBUS_FILE_$*)
	@! cmp -s $(READBUS_BUILD)/after/rtl/$(READBUS_FILE_$*) $(READBUS_BUILD)/$*/rtl/$(READBUS_FILE_$*) \
	  || { echo "formal-readbus-selftest: the edit of case $* changed nothing"; exit 1; }
	@if $(call readbus_compare,$(READBUS_BUILD)/$*/rtl,$(READBUS_BUILD)/$*); then \
	  echo "formal-readbus-selftest: case $* passed"; exit 1; \
	elif grep -q "$(READBUS_EXPECT_$*)" $(READBUS_BUILD)/$*/readbus.txt $(READBUS_BUILD)/$*/readbus.log; then \
	  echo "$*: fails as expected ($(READBUS_EXPECT_$*))" > $@; \
	else tail -5 $(READBUS_BUILD)/$*/readbus.txt; \
	  echo "formal-readbus-selftest: case $* failed for another reason"; exit 1; fi

# Release 1.2's outline and signal pins of each level, which release 1.3
# keeps; written by scripts/floorplan/floorplan_reference.py
FLOORPLAN_REFERENCE = scripts/floorplan/release_1_2

LANE_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
check_lane_floorplan = $(PYTHON) scripts/check_floorplan.py --level rdp_lane --def $(1) \
                       --settings flow/platform.mk --settings $(LANE_CONFIG) --settings $(2) \
                       --reference $(FLOORPLAN_REFERENCE)/rdp_lane.tsv \
                       $(foreach lef,$(LANE_LEFS),--lef $(lef))

check-floorplan: place-rdp_lane
	$(call check_lane_floorplan,$(LANE_BUILD)/place/rdp_lane.def,$(LANE_BUILD)/outline.mk)

TOP_LEFS = $(LANE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LANE_VIEWS)/rdp_lane.lef

check_top_floorplan = $(PYTHON) scripts/check_floorplan.py --level vostok_rdp --def $(1) \
	  --settings flow/platform.mk --settings $(TOP_CONFIG) --settings $(TOP_BUILD)/outline.mk \
	  --top-layer M7 --supply-layer M9 --reference $(FLOORPLAN_REFERENCE)/vostok_rdp.tsv \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef))

check-floorplan-vostok_rdp: place-vostok_rdp
	$(call check_top_floorplan,$(TOP_BUILD)/place/vostok_rdp.def)

# The placed top with device 0's buffer turned back to R0, its pins facing
# the west edge, and one west port on M4 must fail both checks
TOP_FLOORPLAN_CASE = $(TOP_BUILD)/selftest/buffer_turned.def

check-floorplan-vostok_rdp-selftest: place-vostok_rdp
	@mkdir -p $(dir $(TOP_FLOORPLAN_CASE))
	sed -e '/g_device\\\[0\\\]\.u_error_map\.u_capture\.u_ram /s/) FN /) N /' \
	    -e '/^ *- axi_awvalid /,/;/s/LAYER M6/LAYER M4/' \
	    $(TOP_BUILD)/place/vostok_rdp.def > $(TOP_FLOORPLAN_CASE)
	@if $(call check_top_floorplan,$(TOP_FLOORPLAN_CASE)) > $(TOP_FLOORPLAN_CASE:.def=.log); then \
	  cat $(TOP_FLOORPLAN_CASE:.def=.log); echo "check-floorplan-vostok_rdp-selftest: the turned buffer passed"; exit 1; fi
	@grep "FAIL buffer_orient device 0" $(TOP_FLOORPLAN_CASE:.def=.log) && grep "FAIL pin_layers" $(TOP_FLOORPLAN_CASE:.def=.log) \
	  && echo "check-floorplan-vostok_rdp-selftest: the turned buffer and the port on M4 were found" \
	  || { cat $(TOP_FLOORPLAN_CASE:.def=.log); echo "check-floorplan-vostok_rdp-selftest: failed without both findings"; exit 1; }

# A small DEF with one PHY pin on the north edge, made by its generator in
# tests/cases, must fail the pin check, and the same DEF with an outline
# sized for 40% the utilization check
# $(call expect_floorplan_failure,SETTINGS,VERDICT)
define expect_floorplan_failure
	@if $(call check_lane_floorplan,tests/cases/floorplan_moved_pin.def,tests/cases/$(1).mk) \
	    > $(LANE_BUILD)/selftest/$(1).log; then \
	  cat $(LANE_BUILD)/selftest/$(1).log; echo "check-floorplan-selftest: $(1) passed"; exit 1; \
	elif grep "FAIL *$(2)" $(LANE_BUILD)/selftest/$(1).log; then \
	  echo "check-floorplan-selftest: $(1) was found"; \
	else cat $(LANE_BUILD)/selftest/$(1).log; echo "check-floorplan-selftest: $(1) failed without $(2)"; exit 1; fi
endef

# Layouts written from each level's reference must pass the comparison as
# they are, and fail it with one pin moved along its edge (its edge and layer
# still passing) or with the die and rows 0.432 um wider. They hold no cells,
# so the other verdicts are not read.
FLOORPLAN_CASES = $(LANE_BUILD)/selftest/reference
check_reference_case = $(PYTHON) scripts/check_floorplan.py --level $(1) --def $(2) \
	  --settings flow/platform.mk --settings flow/$(1)/config.mk --reference $(FLOORPLAN_REFERENCE)/$(1).tsv \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef))

# $(call expect_reference_case,LEVEL,CASE,EDIT,FINDINGS)
define expect_reference_case
	@$(PYTHON) tests/cases/floorplan_reference_case.py --reference $(FLOORPLAN_REFERENCE)/$(1).tsv $(3) \
	  -o $(FLOORPLAN_CASES)/$(1)_$(2).def
	@$(call check_reference_case,$(1),$(FLOORPLAN_CASES)/$(1)_$(2).def) > $(FLOORPLAN_CASES)/$(1)_$(2).log; \
	for finding in $(4); do grep -q "$$finding" $(FLOORPLAN_CASES)/$(1)_$(2).log \
	  || { grep -E "reference_|pin_" $(FLOORPLAN_CASES)/$(1)_$(2).log; \
	       echo "check-floorplan-selftest: $(1) $(2) without $$finding"; exit 1; }; done; \
	echo "check-floorplan-selftest: $(1) $(2) gave $(4)"
endef

REFERENCE_SAME  = 'pass.reference_level' 'pass.reference_die' 'pass.reference_core' 'pass.reference_pins'
REFERENCE_MOVED = 'FAIL.reference_pins.1.of.*(1.moved,.0' 'pass.reference_die' 'pass.pin_sides' 'pass.pin_layers'
REFERENCE_WIDE  = 'FAIL.reference_die' 'FAIL.reference_core' 'pass.reference_pins'

check-floorplan-selftest:
	@mkdir -p $(LANE_BUILD)/selftest $(FLOORPLAN_CASES)
	$(call expect_floorplan_failure,floorplan_moved_pin,pin)
	$(call expect_floorplan_failure,floorplan_wide_core,utilization)
	$(call expect_reference_case,rdp_lane,same,,$(REFERENCE_SAME))
	$(call expect_reference_case,rdp_lane,moved,--move lane_clk 0.288 0,$(REFERENCE_MOVED) 'lane_clk.at')
	$(call expect_reference_case,rdp_lane,wide,--widen 0.432,$(REFERENCE_WIDE))
	$(call expect_reference_case,vostok_rdp,same,,$(REFERENCE_SAME))
	$(call expect_reference_case,vostok_rdp,moved,--move axi_awvalid 0 0.128,$(REFERENCE_MOVED) 'axi_awvalid.at')
	$(call expect_reference_case,vostok_rdp,wide,--widen 0.432,$(REFERENCE_WIDE))

include scripts/checks.mk
include scripts/formal/formal.mk
include ci.mk
include handoff.mk
include scripts/floorplan/strip_terms.mk
include scripts/repair/repair.mk
include scripts/timing/timing.mk
include scripts/correlation/correlation.mk
