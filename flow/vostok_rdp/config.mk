# ----------------------------------------------------------------------------
# config.mk : flow settings of the vostok_rdp top
# ----------------------------------------------------------------------------

export DESIGN_NAME     = vostok_rdp
export DESIGN_NICKNAME = vostok_rdp

include $(dir $(lastword $(MAKEFILE_LIST)))../platform.mk
include $(PROJECT_DIR)/tools/top_layout.mk

LEVEL_DIR   = $(PROJECT_DIR)/flow/vostok_rdp
LEVEL_BUILD = $(PROJECT_DIR)/build/flow/vostok_rdp
BLOCK_VIEWS = $(LEVEL_BUILD)/blocks

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/vostok_rdp.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/vostok_rdp.func.sdc

# The partition enters as its abstract, with a timing view per corner
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BLOCK_VIEWS)/rdp_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(BLOCK_VIEWS)/rdp_lane_slow.lib
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES += $(BLOCK_VIEWS)/rdp_lane_slow.lib
export FAST_LIB_FILES += $(BLOCK_VIEWS)/rdp_lane_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# DIE_AREA, CORE_AREA and the row of partitions, from the partition's size
include $(LEVEL_BUILD)/outline.mk

export FOOTPRINT_TCL      = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Partitions abut the strip's south edge, and a capture buffer stands at
# each end of their row, device 0's mirrored
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ORIENT        = MY R0
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# ============================================================================
# Scan
# ============================================================================

# Chains 64 to 76 on core_clk and 77 to 79 on csr_clk; 0 to 63 lie in the
# partitions
export SCAN_DOMAINS    = core_clk:64:76 csr_clk:77:79
export SCAN_MAX_LENGTH = 320

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL        = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Repair buffers at LVT and RVT in every stage that adds them
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/repair_cells.tcl
export PRE_RESIZE_TCL       = $(LEVEL_DIR)/repair_cells.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/repair_cells.tcl


# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

# Kept in files of their own, so a change there reruns only the stages
# from the clock tree on
include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/route.mk
