# ----------------------------------------------------------------------------
# route.mk : routing and finishing settings of the vostok_rdp top
# ----------------------------------------------------------------------------

# ============================================================================
# Global routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL     = $(LEVEL_DIR)/global_route.tcl
export CLOCK_TRUNK_LAYERS_TCL   = $(PROJECT_DIR)/tools/clock_trunk_layers.tcl
export CLOCK_TRUNK_LAYERS       = M6-M7

# ============================================================================
# Finishing
# ============================================================================

# M8 and M9 carry no resistance in the platform, which stops the final
# report's drop analysis
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl

# The partitions' layout is merged, and the SRAMs have none
export ADDITIONAL_GDS  = $(BLOCK_VIEWS)/rdp_lane.gds
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# ECO
# ============================================================================

include $(LEVEL_DIR)/eco.mk
