# ----------------------------------------------------------------------------
# cts_repair.tcl : modes and repair behind the clock tree
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints behind the tree
# ============================================================================

set mode_parasitics {estimate_parasitics -placement}
source [file join [file dirname [info script]] timing_modes.tcl]

# ============================================================================
# Setup and hold repair
# ============================================================================

estimate_parasitics -placement

# Setup first under the platform's bar. Delay cells are then free for the
# hold repair alone: with both in one call the setup repair sized 54 port
# buffers of a scratch partition down to HB1xp67 (run R99).
repair_timing_helper -setup
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_DELAY_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
