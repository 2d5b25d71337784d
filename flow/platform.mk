# ----------------------------------------------------------------------------
# platform.mk : ASAP7 settings shared by both levels
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

export PLATFORM     = asap7

# ============================================================================
# Libraries and corners
# ============================================================================

# The first threshold also gives the taps, ties, fill and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)

# Only for the timing views of a hardened block
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)

# ============================================================================
# Wire estimates
# ============================================================================

# Every stage estimates wires from the extraction rules and the via
# resistances that sign-off extracts with, in place of the platform's
# fitted layer values
export ESTIMATE_RULES_TCL    = $(PROJECT_DIR)/tools/estimate_rules.tcl
export LAYER_PARASITICS_FILE = $(ESTIMATE_RULES_TCL)

# The platform sets this list after the design, so it takes an override.
# DFFHQx4 has no scan twin, the scan flops come only from the scan swap, and
# the fractional-drive cells crowd the pin tracks.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DHL* DLL* DFFASR*

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HIERARCHICAL = 0

# ============================================================================
# Floorplan
# ============================================================================

export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export SKIP_REPAIR_TIE_FANOUT       = 0
export REMOVE_ABC_BUFFERS           = 0

# ============================================================================
# Scan
# ============================================================================

# Register of the first stage of every rdp_sync
export SCAN_SYNC_FIRST_STAGE = *.stage1_q*

# Buffer tree of scan_en, once the chains are stitched
export SCAN_EN_TREE_TCL = $(PROJECT_DIR)/tools/scan_en_tree.tcl

# Port buffer of the scan ports, with its input and output pins
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L A Y

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export ENABLE_DPO             = 1
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/repair_place.tcl
