# ----------------------------------------------------------------------------
# cts.mk : clock tree settings of the rdp_lane partition
# ----------------------------------------------------------------------------

# ============================================================================
# Clock trees
# ============================================================================

# SLVT buffers keep the lane tree clear of its 350 ps and the core tree at
# its 130 ps share inside the partition, where LVT ones came within 1 ps of
# the lane limit after global routing. The skew bound stops the tree builder
# from spending skew on data paths, and leaves the rest of each clock's
# limit to the top.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                  -root_buf BUFx16f_ASAP7_75t_SL

export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl

# ============================================================================
# Repair behind the tree
# ============================================================================

# The stock repair would run before the port budgets follow the tree, so the
# hook repairs once the constraints have been read again. Shift mode joins
# the functional one there and in global routing, because its chains and
# scan ports need hold repair that the functional mode leaves out. Two more
# shift modes, each with one clock pin late, keep a margin on the paths
# between the lane and the core registers for the top's trunks.
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC_FILES         = func=$(PROJECT_DIR)/constraints/rdp_lane.func.sdc \
                                shift=$(PROJECT_DIR)/constraints/rdp_lane.shift.sdc \
                                shift_scan_late=$(PROJECT_DIR)/constraints/rdp_lane.shift_scan_late.sdc \
                                shift_core_late=$(PROJECT_DIR)/constraints/rdp_lane.shift_core_late.sdc

# Shift-mode inputs count from the register that sign-off takes at FF, where
# their hold binds. Chosen on unwired scenes of both corners, it was one
# clocked 7 ps later there, and the repairs left the scan_in paths that much
# short of the margin below.
export MODE_REFERENCE_CORNER  = fast

# Flat timing through the hierarchy reads hold inside the partition a few
# ps worse than the partition alone, and detailed routing took up to 6 ps of
# the margin that the repairs left
export HOLD_SLACK_MARGIN = 10

# The PHY inputs are held against lane_clk at the pin, and the SRAM inputs
# need 50 ps of hold, so hold repair may use the delay cells that the
# platform's fractional-drive rule otherwise bars
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
