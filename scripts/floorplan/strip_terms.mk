# ----------------------------------------------------------------------------
# strip_terms.mk : strip height terms of a placed top
# ----------------------------------------------------------------------------

# STRIP_RESULTS is a top's results folder, which is only read, and
# STRIP_STAGES the saved databases in it. Each stage's report and profiles
# go to STRIP_DIR/<stage>, and all stages' terms to STRIP_SUMMARY.
STRIP_RESULTS      ?= $(TOP_RESULTS)
STRIP_STAGES       ?= 3_place
STRIP_DIR          ?= build/floorplan/strip_terms
STRIP_SUMMARY      ?= $(STRIP_DIR)/summary.txt
STRIP_SCAN_DOMAINS ?= $(shell sed -n 's/^export SCAN_DOMAINS *= *//p' flow/vostok_rdp/config.mk)

.PHONY: strip-terms
strip-terms:
	@for stage in $(STRIP_STAGES); do \
	  mkdir -p $(STRIP_DIR)/$$stage; \
	  echo "strip-terms: $$stage"; \
	  env STRIP_ODB=$(abspath $(STRIP_RESULTS))/$$stage.odb STRIP_NETLIST=$(abspath $(STRIP_RESULTS))/1_2_yosys.v \
	    STRIP_OUT=$(abspath $(STRIP_DIR))/$$stage STRIP_PARTITION=rdp_lane STRIP_SCAN_DOMAINS="$(STRIP_SCAN_DOMAINS)" \
	    $(CHECK_LAYOUT) scripts/floorplan/strip_terms.tcl > $(STRIP_DIR)/$$stage/strip_terms.log 2>&1 \
	    || { tail -3 $(STRIP_DIR)/$$stage/strip_terms.log; exit 1; }; \
	done
	@mkdir -p $(dir $(STRIP_SUMMARY))
	@{ echo "Strip height terms, written by make strip-terms STRIP_RESULTS=$(abspath $(STRIP_RESULTS))"; \
	   echo "STRIP_STAGES=\"$(STRIP_STAGES)\" with scripts/floorplan/strip_terms.tcl. Heights in um."; \
	   echo; \
	   { head -1 $(STRIP_DIR)/$(firstword $(STRIP_STAGES))/terms.csv; \
	     for stage in $(STRIP_STAGES); do tail -n +2 $(STRIP_DIR)/$$stage/terms.csv; done; } | column -t -s,; \
	   for stage in $(STRIP_STAGES); do echo; echo "--- $$stage"; cat $(STRIP_DIR)/$$stage/strip_terms.txt; done; \
	 } > $(STRIP_SUMMARY)
	@cat $(STRIP_SUMMARY)
