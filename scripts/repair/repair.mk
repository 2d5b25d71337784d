# ----------------------------------------------------------------------------
# repair.mk : repair cells of the routed top by net class and reason
# ----------------------------------------------------------------------------

# TOP_LAYOUT_DIR is the folder of a top's saved stages. Its logs and the
# partition's timing views are found beside it, as the flow lays them out.
TOP_LAYOUT_DIR ?= $(TOP_RESULTS)
REPAIR_LEVEL    = $(abspath $(TOP_LAYOUT_DIR)/../../../..)
REPAIR_LOGS     = $(REPAIR_LEVEL)/logs/asap7/vostok_rdp/base
REPAIR_OUT      = build/repair
REPAIR_STAGES   = 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route
REPAIR_LIBS     = $(call check_libs,FF) $(REPAIR_LEVEL)/blocks/rdp_lane_fast.lib

# The layout tool reads one database a session, so each stage lists its
# instances in a session of its own before the routed top is classed
REPAIR_TOOL = $(CHECK_LAYOUT)
repair_env  = REPAIR_RESULTS=$(abspath $(TOP_LAYOUT_DIR)) REPAIR_OUT=$(abspath $(REPAIR_OUT))

.PHONY: repair-classes
repair-classes:
	@rm -rf $(REPAIR_OUT) && mkdir -p $(REPAIR_OUT)/stages
	@for stage in $(REPAIR_STAGES); do \
	  env REPAIR_DB=$(abspath $(TOP_LAYOUT_DIR))/$$stage.odb REPAIR_LIST=$(abspath $(REPAIR_OUT))/stages/$$stage.txt \
	    $(REPAIR_TOOL) scripts/repair/stage_instances.tcl > $(REPAIR_OUT)/stages/$$stage.log 2>&1 \
	    || { tail -3 $(REPAIR_OUT)/stages/$$stage.log; echo "repair-classes: FAIL stage $$stage"; exit 1; }; \
	done
	env $(repair_env) REPAIR_STAGES="$(REPAIR_STAGES)" $(REPAIR_TOOL) scripts/repair/classify_repair.tcl \
	  > $(REPAIR_OUT)/classify.log 2>&1 || { tail -3 $(REPAIR_OUT)/classify.log; echo "repair-classes: FAIL"; exit 1; }
	@for mode in func shift; do \
	  env $(repair_env) REPAIR_MODE=$$mode REPAIR_LIBS="$(REPAIR_LIBS)" REPAIR_SDC=$(abspath constraints/vostok_rdp.$$mode.sdc) \
	    REPAIR_SPEF=$(abspath $(TOP_LAYOUT_DIR))/6_final.spef $(REPAIR_TOOL) scripts/repair/hold_paths.tcl \
	    > $(REPAIR_OUT)/hold_$$mode.log 2>&1 \
	    || { tail -3 $(REPAIR_OUT)/hold_$$mode.log; echo "repair-classes: FAIL hold paths, $$mode"; exit 1; }; \
	done
	$(PYTHON) scripts/repair/summarise_repair.py $(REPAIR_OUT) --logs $(REPAIR_LOGS)
