# ----------------------------------------------------------------------------
# route.mk : routing and finishing settings of the rdp_lane partition
# ----------------------------------------------------------------------------

# ============================================================================
# Global routing
# ============================================================================

# Its repairs time both modes, as the clock tree's do
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_prepare.tcl

# ============================================================================
# Finishing
# ============================================================================

# The two-clock SRAM has no layout, so its cell stays empty in the GDS
export GDS_ALLOW_EMPTY = fake.*
