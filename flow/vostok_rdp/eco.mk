# ----------------------------------------------------------------------------
# eco.mk : the clock pin ECO on the detailed-routed top
# ----------------------------------------------------------------------------
# Its own stage: a change here redoes the ECO, filler insertion and the
# final stage, and keeps the detailed route.

# Three registers of byte 6 and device 1 hung at the far end of a leaf net
# whose buffer stands 27 to 31 um east of them, and reached 591.5 to 591.6 ps
# at SS, derated, on sign-off's extraction in run R125, past the 590 ps
# insertion limit. Each moves onto the leaf net of the same tap whose
# buffer is nearest, among those that drive fewer than eight registers:
# a net of three registers whose buffer stands 4 to 9 um from them. In run
# R127 they reach 587.3 to 587.4 ps.
export PRE_FILLCELL_TCL     = $(LEVEL_DIR)/clock_eco.tcl
export CLOCK_ECO_REGISTERS  = g_byte[6].u_ctrl.crc_event_q g_byte[6].u_ctrl.lane_core_rst_n \
                              g_device[1].u_error_map.core_rst_q_n
export CLOCK_ECO_RADIUS     = 10
export CLOCK_ECO_MAX_LOADS  = 8
