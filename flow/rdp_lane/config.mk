# ----------------------------------------------------------------------------
# config.mk : flow settings of the rdp_lane partition
# ----------------------------------------------------------------------------

export DESIGN_NAME     = rdp_lane
export DESIGN_NICKNAME = rdp_lane

include $(dir $(lastword $(MAKEFILE_LIST)))../platform.mk

LEVEL_DIR   = $(PROJECT_DIR)/flow/rdp_lane
LEVEL_BUILD = $(PROJECT_DIR)/build/flow/rdp_lane

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/rdp_lane.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/rdp_lane.func.sdc

export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# ============================================================================
# Floorplan
# ============================================================================

# DIE_AREA and CORE_AREA, release 1.2's outline kept at any cell count
include $(LEVEL_BUILD)/outline.mk

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# Macros: one row below the north band, pins facing west into a channel
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_NORTH_BAND    = 10.8
export MACRO_ORIENT        = R0
export MACRO_PLACE_HALO    = 2.0 1.08
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_vias.tcl

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 5 on lane_clk, 6 and 7 on core_clk, as the port map requires
export SCAN_DOMAINS    = lane_clk:0:5 core_clk:6:7
export SCAN_MAX_LENGTH = 320

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/clock_mux.tcl
export POST_GLOBAL_PLACE_TCL        = $(PROJECT_DIR)/flow/scan_stitch.tcl

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

# Kept in files of their own, so a change there reruns only the stages
# from the clock tree on
include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/route.mk
