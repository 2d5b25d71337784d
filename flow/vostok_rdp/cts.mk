# ----------------------------------------------------------------------------
# cts.mk : clock tree settings of the vostok_rdp top
# ----------------------------------------------------------------------------

# ============================================================================
# Core trunk
# ============================================================================

# The hook builds the core trunk from the west port to a tap beside each
# partition's core_clk pin, and a delay line on csr_clk to the same latency,
# then hands the tap nets to the tree builder. It prices its own clock wires
# as M5, so the estimate settings are read again behind it.
export PRE_CTS_TCL       = $(PROJECT_DIR)/flow/cts_prepare.tcl
export LEVEL_PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export POST_CTS_TCL      = $(LEVEL_DIR)/cts_finish.tcl

export CLOCK_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_SPACING = 160
export CLOCK_TAP_BUFFER    = BUFx16f_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER  = BUFx4_ASAP7_75t_SL
export CLOCK_DELAY_SIZES   = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL \
                             BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_SRAM_BUFFER   = BUFx4_ASAP7_75t_SL
export CLOCK_CSR_OFFSET    = -6

# The scan trunk's root runs 12 um above the core trunk's, and starts
# behind one delay buffer, which stands in for the core trunk's root
# multiplexer in shift mode
export CLOCK_SCAN_ROOT_RISE    = 12
export CLOCK_SCAN_DELAY_STAGES = 1

# The RTL's clock gates are ICGx1 at RVT: 49, 88 and 152 ps from clock to
# gated clock at SS under 4, 10 and 20 fF and a 40 ps input slew, where
# ICGx4 at SLVT takes 24, 31 and 42 ps
export CLOCK_GATE_CELL     = ICGx4_ASAP7_75t_SL

# ============================================================================
# Leaf trees
# ============================================================================

# The skew bound keeps the tree builder from spending skew on data paths.
# The trunk carries its own rule, so the leaf trees take none.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -apply_ndr none \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                  -root_buf BUFx16f_ASAP7_75t_SL

# ============================================================================
# Repair behind the tree
# ============================================================================

# Port budgets follow the tree, so repair waits until the constraints of
# both modes have been read again
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC_FILES         = func=$(PROJECT_DIR)/constraints/vostok_rdp.func_hold_margin.sdc \
                                shift=$(PROJECT_DIR)/constraints/vostok_rdp.shift_scan_margin.sdc

# Hold repair pads only a few ps past zero. A margin of 20 ps put hold
# cells on 3,377 ends of release 1.1's top that met hold without them.
export HOLD_SLACK_MARGIN = 5

# Repair gives setup slack past 20 ps back to area, which leaves room for
# sign-off's extraction
export SETUP_SLACK_MARGIN = 20

# Hold into the partitions and the capture SRAMs is mended with delay cells,
# which the platform's fractional-drive rule otherwise bars
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
